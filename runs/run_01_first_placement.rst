First placements of the full RTL (runs 1 to 3)
==============================================

Size and round units
--------------------

The first synthesis of the full RTL (Yosys with ORFS's speed script, empty
adder map, LVT first) gave 55,325 cells, 8,007 um2 of standard cells counted
with scan flops, and 7,984 flops. The AES chain is the largest unit (about
22,000 cells), then GHASH (about 13,500). NUM_ROUND_UNITS stays at 4. The
placed count is already 56,496, above the planned 50,000. A fifth unit would
add about 5,500 cells and a fourteenth SRAM macro, against the 13 that the
block is planned with, so it moves the block away from both figures.

Run 1: global placement diverged
--------------------------------

The routability-driven global placement inflated cells by a quarter and then
diverged::

    [INFO GPL-1012] Total routability artificial inflation: 2168.68 (+25.60%)
    [INFO GPL-1014] Final placement area: 10939.57 (+29.12%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

At 46% utilization with 13 macros and 10 um pin channels there is room, and
nothing has been routed yet to show a hot spot. The routability
mode is off (GPL_ROUTABILITY_DRIVEN = 0) and placement stays timing-driven.
Congestion is judged at global routing in the first full pass.

Run 2: placed, one endpoint short
---------------------------------

WNS -7.1 ps, TNS -7.1 ps, one violating endpoint, hold +8.4 ps. The one
failing path started at the pay_tvalid port (400 ps input budget) and ran
through 13 gate levels of payload_pack's next-state logic into fill_ready_q.
This run's picture was replaced by run 4's.

Run 3: the same netlist, -63.6 ps
---------------------------------

After the rxdma band scripts were changed (stage regions fixed by script,
since the detailed placer crashes when it pads members of a region group),
the same netlist placed with WNS -63.6 ps, TNS -267.1 ps and 9 endpoints::

    unit                                     endpoints   worst ps
    u_payload_pack                                  2      -63.6
    u_ghash                                         3      -35.1
    u_aes_chain.g_unit[3]                           2      -28.5
    u_aes_chain.g_unit[0]                           2      -22.7

The spread between runs 2 and 3 shows that paths with 20 to 60 ps of margin
move with the placer, so each of them was fixed at its cause in the RTL
rather than left to sizing:

- payload_pack: pay_tvalid reached fill_ready_q and pay_ready_q through
  13 levels. The next state is now computed for the three outcomes (no beat,
  a beat, a beat with tlast) in parallel, and pay_tvalid and pay_tlast only
  select a finished result in the last two levels.
- ghash: the one-bit select next_q[0] fanned out to 24 loads and three repair
  buffers in front of the 128-bit operand mux. It is now decoded a cycle
  ahead into registered one-hot selects.
- aes_chain: the shared phase decode drove every unit's 224-bit load mux.
  Each unit now has its own load and slot flops, decoded a cycle ahead.
- Unit 0's stage 1 (state to the S-box front half, 10 gates after a loaded
  flop) was left as it is. Moving the tower-field map into stage 2 would cut
  it, and is the next step if it binds after the clock tree.

The bench gave the same figures after the change: 544 cycles a frame and
12 cycles of tag latency.
