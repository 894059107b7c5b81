Run 21: the trunk stage in the flow, rule 2 at 0
=================================================

Run 21 is the first flow run with the trunk stage (flow/trunk.sh; doc/plan.rst,
"Trunk route") between global and detailed routing. It ran in one clean
clone with an empty build folder, in three steps of one checkout:

- ``make grt THREADS=8 FLOW_THREADS=8`` at ceb90af (synthesis to global
  routing, 3,000 s). ceb90af has the flow of release 1.0 (d030475) up to
  global routing; its global-routed block is run 19's, net for net (both
  written as DEF: the same text but for the order of one group's members).
- the checkout moved to 6afeb46 and then 21b625c (the trunk stage, the ECO
  round's trunk guards, rule 2's join of vias inside a segment; nothing
  before global routing changed, and make found global routing up to date),
  then ``make signoff THREADS=8 FLOW_THREADS=8``. The stage's first start at
  6afeb46 was stopped in its third pass (below) and started again at
  21b625c from the same global-routed block.
- during the detailed route the checkout moved to f6871f5, which only
  empties signoff/pending (rule 2's row), read by scripts/signoff.sh at the
  end.

Trunk stage
-----------

check_rules.tcl's tracing on the global-routed block lists the same 354
trunk nets as on run 19's final block. Each pass routes on 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 20 25

   * - Pass
     - Nets routed (held near)
     - Violations by router pass
     - Time, peak
     - Rule 2 on the block after it
   * - 1
     - 354
     - 768, 43, 20, 0
     - 20:39, 15.2 GB (beside a CI run)
     - 7 of 354 nets: 6 dips on M5 (2.69 um), runs past pin access on M4
       (0.40 um) and M5 (0.06 um)
   * - 2
     - 7 (229)
     - 92, 14, 5, 0
     - 15:27, 12.1 GB
     - 1 net: clknet_1_0_0_u_ghash.header_clock, one M5 dip of 0.13 um
   * - 3
     - 1 (97)
     - 15, 0
     - 11:44, 8.3 GB
     - the same net, the same step 0.48 um further east
   * - 4
     - 1 (97)
     - 15, 0
     - 11:24, 8.3 GB
     - 0 violations on 354 nets

The stage took 3,869 s. In pass 1, 119 of the 1,363 trunk pins found no M5
column of their own within 0.6 um and share a neighbour's; every offending
segment after pass 1 lay in another net's pin window, most of them such a
shared column. Pass 2 closed those windows to the seven nets; six then stayed
on M6 and M7, and clknet_1_0_0_u_ghash.header_clock stepped two M6 tracks
on M5 in the window of clkbuf_2_0_0_core_clk_regs/A (x = 83.244 um,
y = 90.896 to 91.024 um). Its wire there leaves the M6 track at
y = 90.896 um for the one two tracks up over that buffer and comes back on
M7 at x = 86.544 um. Pass 3 closed that window and the net stepped up in the
same buffer's Y window, 0.48 um east; pass 4 closed that one too, and rule 2
found no lower wire of the net beyond pin access.

The first start of the stage (at 6afeb46) closed in each pass only the
windows of that pass's offenders: its pass 3 would have let the net go back
to the window of pass 1. It was stopped during pass 3 and the obstructions
now add up from pass to pass (21b625c); the second start repeated passes 1
and 2 exactly (the same nets and figures) before taking pass 3 on.

Detailed route and the end of the run
-------------------------------------

The main detailed route (ORFS's 5_2_route, 8 threads) started on the
trunk-held block. Iteration 0 ended with 29,927 violations after about
25 minutes; iteration 1 was running when the build machine was replaced
and the run ended with it. No later stage ran: the trunk comparison after
the route, the ECO round, the final stage and the sign-off were not
reached, and nothing of this run's build folder is left. The trunk stage's
figures above are what it gives; run 22 repeats the whole flow from a clean
checkout.
