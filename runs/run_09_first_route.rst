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

Detailed routing and ECO
------------------------

Detailed routing (12 threads, 46 minutes) went from 18,555 violations after
the first pass to none in the eighth::

    [INFO DRT-0199]   Number of violations = 18555.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The ECO round (flow/eco.tcl) first extracted the parasitics in the same
session as its repair and rerouting, and detailed routing then started from
over a million violations: extraction drops the router's patches. With the
extraction moved to a session of its own (flow/eco_extract.tcl) the round
read::

    eco: routed block, worst setup -23.5 ps, worst hold -73.4 ps
    [INFO RSZ-0051] Resized 8 instances: 1 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0046] Found 413 endpoints with hold violations.
    eco: 645 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

`make signoff` on this database (scripts/signoff.sh, 6 threads) ended
SIGNOFF FAIL. Every failed check failed only on a stale pending row, so the
checks themselves pass: gatesim, equiv, placement, macros, grid, routing,
antenna (the kit has no antenna rules), drc, lvs (metal traced to the cells'
pins; the kit has no device deck), corners, sdc, constrained, exceptions and
record. The open checks, with their figures:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Run 9
   * - slack
     - setup func SS -5.3 ps, 16 endpoints from frm_ready into u_tx_fifo.frm_data
       (44.3 ps in all); hold func FF -11.9 ps (scan_in[10]); hold shift SS -122 ps,
       281 endpoints on the AHB command crossing, which shift.sdc left without
       its bound
   * - clocks
     - port-register skew 90.7 ps at SS (limit 50); clock-pin slew 216.7 ps at TT
       (limit 60) on 198 of 8,013 pins, all in the gated keystream-buffer trees
   * - electrical
     - slew 0.79 ns at SS (limit 0.32) on the rxdma nets between the stages
   * - parasitics
     - 64 of 63,803 loaded nets with no or partial parasitics
   * - power, ir
     - could not run: scan_out_buffer\[15\]:A not found in the parasitics
   * - structure
     - 19 unread input bits, none listed
   * - crossings
     - 544 crossings with no entry
   * - rtl
     - 35 registers (u_payload_pack.blk_data) differ from the RTL, 192 macro inputs
       undecided

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_utilization
     - pass: 45.7% synthesized, 47.9% final
   * - check_rules
     - rule 1 pass (829 tracks clear), rule 2 fail (520 of 572 non-leaf nets),
       rule 3 pass (12,829 cells)
   * - check_skew
     - fail: 165.8 ps at SS, 132.0 ps at FF
   * - check_vt
     - pass: 0.35% SLVT
   * - four_state, scan_shift
     - pass (16 chains through the final netlist)

Worst setup path at SS (func), from the timing report::

    0.5000    0.9002 v input external delay
    0.0183    0.9184 v frm_ready (in)
    0.0669    1.0893 v place6353/Y (BUFx3_ASAP7_75t_L)      65 loads
    ...
    0.0000    1.2685 ^ u_tx_fifo.frm_data[1]$_DFFE_PP_/D
             1.3224 ^ u_tx_fifo.frm_data[1]$_DFFE_PP_/CLK   capture clock
             -0.0053   slack (VIOLATED)

The input delay counts from the mean register arrival (400 ps), and the FIFO
flops are clocked 78 ps before it. Worst hold path at FF (func)::

    0.2085 ^ input external delay (mean arrival)
    0.2896 ^ u_frame_merge...g_entry[1].value[103]$_DFF_P_/SI
    0.1083 slew, 0.0358 wire delay at the capture flop's clock pin
    -0.0119   slack (VIOLATED)

Diagnosis
---------

- The clock tree is much slower routed than estimated: flops at 295 to
  460 ps at SS against 171 to 218 ps at the tree stage. The check_rules
  listing shows why: the non-leaf nets run on M2 to M5 (up to 155 um on a
  keystream-buffer branch), although a plain global route of the same tree
  keeps them on M6 and M7 (clknet_2_0_0_u_ghash.tag_clock: 47 of 64 guide
  cells on M6 and M7 alone, against 29 on M5 and 26 on M4 after the stage).
  The stage's incremental routes after its repairs drop the clock layer
  range. From run 10 on, flow/post_global_route.tcl routes the whole block
  again after the repairs.
- The rxdma nets between the stages are kept from repair and were driven by
  INVx1 over the die's full height. The ECO raises those drivers to INVx6
  (run 10), and regions.tcl does so at the floorplan from run 11.
- The port buffers were named with bare brackets, which sign-off could not
  match through the SPEF. They are renamed in the ECO (run 10) and named with
  underscores by scan_stitch.tcl from run 11.
- shift.sdc lacked the bound on the command and reply words that func.sdc
  has; added after this run.
