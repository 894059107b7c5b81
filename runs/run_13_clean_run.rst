Run 13: make signoff from a clean checkout
==========================================

Run 13 is ``make signoff THREADS=8 FLOW_THREADS=8`` on a clean clone of
ced1f76 with an empty build folder. Synthesis took 4 minutes, placement 15,
the tree 5, global routing 9 and detailed routing 62 (8 threads, 0
violations). The ECO round then stopped, and the rest of the run went on
from the routed block without it, as described below.

Clock tree
----------

The tree came out as in run 12's trials, leaf drivers tuned::

    clock_balance: 646 leaf drivers, mean arrivals 323.0 to 442.1 ps, target 380.5 ps
    clock_balance: 509 drivers changed, leaf mean arrivals now 291.4 to 392.0 ps

On the placement estimate scripts/check_skew.tcl read 134.9 ps at SS and
89.1 ps at FF. The new synthesis (ccfafcf) gave a new placement, and one
flop of AES round unit 0 (middle_valid) arrived at 417 ps, 50 ps after the
rest of its group.

Global and detailed routing
---------------------------

Global routing had no overflow, and the flow's repair left setup at +2.6 ps
and hold at +10.0 ps (its own margin). The trunk guides were rewritten::

    post_global_route: 383 guides of 175 trunk nets moved to M6 and M7, 0 trunk guides left below M6 beyond one routing cell

Detailed routing followed them. scripts/check_rules.tcl on the routed block
before the ECO round::

    PASS rule_m7_tracks           0 violations, 829 reserved tracks clear
    FAIL rule_clock_layers        48 of 175 non-leaf core_clk nets leave M6 and M7 beyond pin access
    PASS rule_padding             0 violations on 12855 cells with five or more signal pins

The 48 nets hold 133 um of M1 to M5 wire beyond pin access, half of them
less than 0.3 um each (jogs just past the 2 um of pin access). The worst is
the root net of keystream-buffer entry 0 with 30.4 um. Runs 9 to 11 had 515
to 520 of 572 nets off M6 and M7.

ECO round
---------

The round read the extracted block and repaired it::

    eco: routed block, worst setup -21.3 ps, worst hold -20.7 ps
    eco: after repair, before routing, worst setup 0.7 ps, worst hold 3.2 ps
    eco: 140 nets rerouted

Its detailed route then stopped 13 minutes in::

    [ERROR DRT-1231] Pin u_rxdma_pipe.out_data\[194\]$_DFF_P_/SE does not have access point

The flop is one of the rxdma stage-2 flops in the north region of the band,
which is packed, and was not touched by the round. 024ff90 made the round
clear the nets of such pins and route again. The second attempt got past the
pin but ended with 308 violations (147 shorts, 105 end-of-line keep-outs)
that 64 iterations did not reduce, so its database was not used. The round
now stops when its route leaves any violation (8a67132), and a failed round
leaves the routed block to go on (a29e830). ``make signoff`` was started
again in the same build folder and went on from fill and the final report,
on the routed block without the ECO round.

Not run or not checked
----------------------

- The ECO round's repairs are not in the final block, so its setup and hold
  misses at sign-off are those of the routed block.
- The run is not one uninterrupted command: the ECO round was repeated by
  hand with 024ff90, and ``make signoff`` was then started again.
