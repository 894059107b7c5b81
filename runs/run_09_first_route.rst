Run 9: first routed block
=========================

Run 9 is run 8's placed database taken through the tree, global and detailed
routing with two fixes from run 8 (0e7c2cb): each SRAM gets a twin of its
nearest leaf buffer, fed from the same net and placed beside its pin edge,
and the tree's non-default rules come off before global routing.

Clock tree
----------

::

    post_cts: u_tx_fifo.u_bank2.u_macro on clkbuf_sram_9, twin of clkbuf_leaf_275_core_clk_regs 43.6 um away
    [INFO RSZ-0046] Found 2178 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1988 hold buffers.
    worst slack max 8.21
    worst slack min 10.02

Skew with placement estimates (scripts/check_skew.tcl with estimated wires,
not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Sinks at SS
     - Run 8
     - Run 9
   * - Ungated flops, 1% to 99%
     - 191 to 204 ps
     - 192 to 204 ps
   * - Gated flops (24 clock gates)
     - 171 to 218 ps
     - 171 to 218 ps
   * - FIFO bank clock pins
     - 261 to 262 ps
     - 228 to 229 ps
   * - Other SRAM clock pins
     - 210 to 221 ps
     - 208 to 219 ps
   * - Skew over all sinks, SS / FF
     - 90.4 / 47.4 ps
     - 57.7 / 31.9 ps

The earliest sinks are round unit 3's flops behind its clock gate, and the
latest are the FIFO banks, whose twins are fed from leaf-level nets 23 to
44 um away.

Global routing
--------------

No overflow after 15 rip-up iterations, 22.4% of the derated resources in
use. After the repairs on global-route parasitics::

    [INFO RSZ-0094] Found 265 endpoints with setup violations.
        final | ... WNS 0.539 ...
    [INFO RSZ-0046] Found 702 endpoints with hold violations.
        final | ... +0.5% | -17.978 | -19.669 | u_ks_buffer.u_fifo.g_gated.g_entry[3].value[4]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 93 hold buffers.

The worst hold endpoint for most of the repair was a FIFO bank's data input
(u_tx_fifo.u_bank1 wdata_in, -67.5 ps), whose clock arrives about 30 ps after
the flops that feed it. Repair at global route took 15 minutes and left a
few shift hops short; the ECO round on the routed block takes the rest.
