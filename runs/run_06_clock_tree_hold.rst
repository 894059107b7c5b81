Run 6: clock tree legalized, hold repair ran out of buffers
===========================================================

Run 6 is the flow from synthesis of the current RTL (the four-state fixes
included) through the clock tree, with the gate buffers limited to BUFx4,
BUFx8 and BUFx12 after run 5. The tree now legalizes. The post-tree repair
(flow/post_cts.tcl: the SDC read again with the built tree, then
repair_timing) met setup and then failed on hold::

    [INFO RSZ-0094] Found 31 endpoints with setup violations.
    ...  final | ... WNS 1.186 ...
    [INFO RSZ-0046] Found 8981 endpoints with hold violations.
         0 | ... -147.859 | -133615.141 | u_ghash.accumulator_q[0]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 12788 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup after the tree was within 10 ps before repair and +1.2 ps after it,
with the flow's SDC (scan_en and test_mode free).

The worst hold endpoints are scan inputs (SI). The chains are stitched by
location, so a chain runs from flops behind one clock gate to flops behind
another or on the free tree, and the tree builder balances gated against
free branches only coarsely: a QN to SI hop with no logic then sees the full
latency difference. A trial tree built by hand to test scripts/check_skew.tcl
(stock clock_tree_synthesis, clock nets alone routed, not the flow's tree)
showed the same picture: flop and macro clock pins from 227 to 368 ps at SS,
a skew of 141.1 ps (98.3 ps at FF) against the 80 ps limit, and the clock
gates' own clock pins at 112 to 237 ps, well ahead of their flops.

Planned for the next run:

- hang the 13 SRAM clock pins on the register tree after the tree is built,
  instead of the tree builder's separate macro tree;
- order each scan chain by clock branch (flops behind one gate together)
  before ordering by location, so that SI hops stay within a branch;
- route the trunk on M6 and M7 (rule 2), with the clock wire estimate on the
  trunk layers;
- allow the hold-delay cells for repair, and keep a hold margin.

No routing, skew, IR or rule figure comes from this run.
