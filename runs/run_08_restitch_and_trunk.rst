Run 8: scan chains ordered by clock arrival, trunk on M6 and M7
================================================================

Run 8 took the placed database of run 6's RTL (the frozen RTL, 9cce983) into
the tree with the fixes that run 6 called for (c757b39):

- the 19 SRAM clock pins come off core_clk before the tree and each joins the
  nearest leaf net of the ungated register tree afterwards (flow/pre_cts.tcl,
  flow/post_cts.tcl);
- clock wires are estimated with M5's resistance;
- each scan chain keeps its flops but is ordered again after the tree, leaf
  net by leaf net, from the latest fast-corner arrival to the earliest in
  10 ps steps (flow/scan_restitch.tcl);
- hold repair may use the HB delay cells, with a 10 ps margin;
- the global router gets M6 and M7 as the clock layer range, which it applies
  to non-leaf clock nets.

Clock tree
----------

The tree step now ends cleanly::

    post_cts: u_tx_fifo.u_bank2.u_macro/rclk on clknet_leaf_275_core_clk_regs, driver 43.6 um away
    scan_restitch: 1559 hops between leaf nets, 476 unloaded buffers removed
    [INFO RSZ-0046] Found 2507 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1425 hold buffers.
    worst slack max 6.10
    worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 6
     - Run 8
   * - Hold endpoints below the margin
     - 8,981 (margin 20 ps)
     - 2,507 (margin 10 ps)
   * - Worst hold before repair
     - -147.9 ps
     - -108.3 ps (u_tx_fifo.u_bank2 wdata_in, a macro input)
   * - Hold buffers
     - 12,788, stopped (RSZ-0060)
     - 1,425, hold met with 10 ps margin
   * - Setup after repair
     - +1.2 ps
     - +6.1 ps

The scan shift simulation passes on the tree database with the new order
(16 chains, scripts/scan_shift.py on 4_cts.odb). The 476 removed buffers were
repair buffers from placement that drove only a scan input.

Global routing
--------------

With M6 and M7 as the clock layer range, global routing did not converge.
After 30 rip-up iterations it began disabling the tree's non-default rules
one net at a time, each followed by another 30 iterations::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_ks_buffer.u_fifo.g_gated.g_entry\[1\].entry_clk
        comment: capacity:19 usage:200 overflow:181
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ks_buffer.u_fifo.g_gated.g_entry\[0\].entry_clk

It was stopped after about 50 iterations. Short runs from the same tree
database (-allow_congestion) located the cause:

.. list-table::
   :header-rows: 1

   * - Global route from 4_cts.odb
     - Iterations
     - M6 overflow
     - M7 overflow
   * - Clock range M6-M7, tree rules kept (the run above)
     - 50, stopped
     - not reached
     - not reached
   * - Clock range M6-M7, tree rules removed, 10 iterations
     - 10
     - 187
     - 436
   * - Clock range M6-M7, tree rules removed, 30 allowed
     - 11
     - 0
     - 0
   * - No clock range, tree rules kept
     - 4
     - 0
     - 0

The tree's non-default rule (double spacing on 80 root nets) is what the
router could not fit under the clock range: with it removed, the block
routes with no overflow and the trunk stays on M6 and M7. From run 9 on,
flow/pre_global_route.tcl takes the rule off before routing.

Skew
----

Skew measured on this tree with placement estimates (scripts/check_skew.tcl
with estimated wires, not a sign-off figure) was 90.4 ps at SS and 47.4 ps
at FF. The latest sinks were the six FIFO banks at 262 ps, against 191 to
204 ps for 99% of the ungated flops: each bank's two clock pins hung on a
leaf net whose buffer stood 20 to 44 um away, with four macro pins on each
of three leaf nets. From run 9 on, each macro gets its own twin of the
nearest leaf buffer, fed from the same net and placed beside its pin edge.
