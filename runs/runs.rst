Runs
====

One row per flow run that decided something. Up to run 7, WNS and TNS are
setup at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and
30 ps of uncertainty, from flow/report_placed.tcl, and hold is the worst hold
slack there. From run 9 on they are the full sign-off run's figures
(extracted parasitics, propagated clocks, func mode at SS for setup, every
mode and corner for hold). Overflow is the global router's, DRC the detailed
router's final count and the sign-off DRC verdict. Area is standard cells
plus macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 10 10 8 16

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - 1
     - global placement, stopped (GPL-0307)
     - 55,325 synthesized
     - 
     - 
     - 
     - 
     - 
     - 44.5% at floorplan
   * - 2
     - detailed placement
     - 56,496 placed
     - -7.1
     - -7.1
     - +8.4
     - 
     - 
     - 46.2%
   * - 3
     - detailed placement
     - 56,496 placed
     - -63.6
     - -267.1
     - +8.3
     - 
     - 
     - 46.2%
   * - 4
     - detailed placement
     - 56,662 placed
     - +4.7
     - 0.0
     - +11.2
     - 
     - 
     - 46.0%
   * - 5
     - clock tree, stopped (DPL-0036)
     - 1,280 clock buffers added
     - 
     - 
     - 
     - 
     - 
     - 
   * - 6
     - clock tree and setup repair; hold repair stopped (RSZ-0060)
     - 12,788 hold buffers when stopped
     - +1.2 (flow SDC)
     - 
     - -147.9 before repair
     - 
     - 
     - 

   * - 8
     - clock tree; global routing stopped after 50 iterations
     - 1,425 hold buffers at the tree
     - +6.1 (tree stage)
     - 
     - +10.0 (tree stage)
     - not converging (tree non-default rules)
     - 
     - 
   * - 9
     - GDS, ECO round, full sign-off run (SIGNOFF FAIL, nine checks open)
     - 67,554 placed
     - -5.3
     - -44.3
     - -11.9 func FF, -122 shift SS
     - 0
     - 0 router, sign-off DRC passes
     - 47.9%
   * - 10
     - detailed routing, killed (out of memory)
     - 
     - 
     - 
     - 
     - 0
     - 2,029 when killed
     - 
   * - 11
     - detailed routing; ECO round stopped (RSZ-0074)
     - 
     - -127.8 (ECO read, before repair)
     - 
     - -93.4 (ECO read)
     - 0
     - 0 router
     - 
   * - 12
     - trial trees at the clock tree; global route and part of detailed
       routing of one, stopped for run 13
     - 
     - +0.8 (global route, flow)
     - 
     - +10.0 (global route, flow)
     - 0
     - 18,095 after the first pass, stopped
     - 
   * - 13
     - clean make signoff of ced1f76 (SIGNOFF FAIL, ir not listed); ECO round
       stopped on DRT-1231, and its retry of 024ff90 left 308 violations, so
       the final block is the routed block without it
     - 64,897 placed
     - -21.3
     - -34.4
     - -2.5 func FF, -68.1 shift SS
     - 0
     - 0 router
     - 47.2%
   * - 14
     - clean make signoff of a3255cd, stopped in global routing: its tree
       read 190.8 ps of skew at SS on the placement estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 15
     - clean make signoff of 2277ae7; detailed routing stopped on its guides
       (DRT-0218) and went on from there at 83ec4df; ECO round stopped on
       DRT-1231 three times; SIGNOFF FAIL (drc, slack, electrical)
     - 61,410 placed
     - +14.3
     - 0
     - -13.7 func FF
     - 0
     - 0 router, 8 deck markers
     - 47.9%
   * - 16
     - clean make signoff of 02ae624; stopped in detailed routing to leave
       the memory to run 17
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 17
     - clean make signoff of e582bcc; detailed routing stopped on DRT-0155
       and went on from there at 170d82b; ECO round routed on its second
       attempt; SIGNOFF FAIL (drc and slack on stale pending rows only;
       clocks, electrical, rebuilt open)
     - 60,525 placed
     - +6.3
     - 0
     - +7.2 func FF
     - 0
     - 0 router, 0 deck markers
     - 47.6%
   * - 18
     - clean make signoff of e09ea7a, one command; the ECO round steps up
       slew drivers and swaps clock-buffer flavours for port-register and
       core-clock skew; SIGNOFF FAIL on rebuilt only (views of run 17); again
       on the same block with its views committed (6dd9a6f): SIGNOFF PASS
     - 60,523 placed
     - +9.8
     - 0
     - +6.8 func FF
     - 0
     - 0 router, 0 deck markers
     - 47.6%
   * - 19
     - clean make signoff of d030475 (run 18's views committed), one
       command: SIGNOFF PASS, 28 passed; every own check passes except rule
       2 (pending); the same block as run 18
     - 60,523 placed
     - +9.8
     - 0
     - +6.8 func FF
     - 0
     - 0 router, 0 deck markers
     - 47.6%
   * - 20
     - trials on run 19's global route: the trunk routed first and held as
       FIXED wires through the main detailed route; rule 2 at 26 of 354
       (11 and 6 after two more trunk passes); not a flow run
     - run 19's
     - 
     - 
     - 
     - run 19's
     - 0 router
     - 
   * - 21
     - make grt of ceb90af, then make signoff of 21b625c: the trunk stage
       (four passes, rule 2 at 0 of 354 on its block); cut off in the main
       detailed route (iteration 1) when the build machine was replaced
     - run 19's
     - 
     - 
     - 
     - run 19's
     - 
     - 
   * - 22
     - clean make signoff of f6871f5 to the ECO round, whose trunk
       comparison failed (36 trunk wires lost on flavour swaps); on from
       the routed block at 5928836: SIGNOFF FAIL on rebuilt only; again at
       07f2225 with its timing models committed: SIGNOFF PASS, every own
       check passes, rule 2 at 0 of 354 (release 1.1)
     - 60,520 placed
     - +16.8
     - 0
     - +7.2 func FF
     - 0
     - 0 router, 0 deck markers
     - 47.6%
   * - 23
     - one clean make signoff of 5928836, its checkout moved to 07f2225
       (views only) during the trunk stage: SIGNOFF PASS, make signoff 0
       failed; final database byte-equal to run 22's
     - 60,520 placed
     - +16.8
     - 0
     - +7.2 func FF
     - 0
     - 0 router, 0 deck markers
     - 47.6%
   * - 24
     - clean clone: make start of cb81e0b (release 1.1 rebuilt from 07f2225,
       2 h 39 min), then make signoff at da04689: the patch's detailed route
       stopped in its third attempt (1,902 violations) when the work was
       landed
     - 60,520 placed (start)
     - 
     - 
     - 
     - 
     - 1,902 router
     - 
   * - 25
     - run 24's clone and build folder continued while the checkout moved
       to 974e56c: patch placed, routed, three timing rounds, finish; make
       signoff: SIGNOFF FAIL on equiv (532 registers undecided outside the
       patch) and scan_shift (no chain list)
     - 60,661 placed
     - +17.7
     - 0
     - +8.1 FF
     - 0
     - 0 router, 0 deck markers
     - 47.7%
   * - 26
     - make signoff of 3e018b8 in run 25's clone and build folder (cones and
       finish again, the rest up to date by their keys): SIGNOFF PASS,
       equiv proved against the patched synthesized netlist
     - 60,661 placed
     - +17.7
     - 0
     - +8.1 FF
     - 0
     - 0 router, 0 deck markers
     - 47.7%
   * - 27
     - one clean make signoff of 81fa943 on a fresh clone with an empty
       build folder: start 2 h 12 min, patch 69 min, SIGNOFF PASS, make
       signoff 0 failed; release run at 89b16b8 (release 1.2)
     - 60,661 placed
     - +17.7
     - 0
     - +8.1 FF
     - 0
     - 0 router, 0 deck markers
     - 47.7%
Run 7 is CI's flow through placement from a clean clone of a05cb8b (the RTL
of run 6, with frm_last reset and the Icarus-portable forms): WNS +32.4 ps,
TNS 0, hold +12.0 ps at placement. It needed no record of its own.

Records: run_01_first_placement.rst (runs 1 to 3), run_04_timing_fixes.rst
(run 4), run_05_first_clock_tree.rst (run 5), run_06_clock_tree_hold.rst
(run 6), run_08_restitch_and_trunk.rst (run 8) and run_09_first_route.rst
(run 9, with the sign-off excerpts) run_10_out_of_memory.rst (run 10), run_11_trunk_guides.rst (run 11),
run_12_clock_balance.rst (run 12), run_13_clean_run.rst (run 13) and
run_15_grid_bus_clock.rst (runs 14 and 15), run_17_chains_tree_layers.rst
(runs 16 and 17), run_18_eco_slew_clock.rst (run 18) and
run_19_clean_signoff.rst (run 19, with scratch trials on rule 2) and
run_20_trunk_trials.rst (run 20), run_21_trunk_stage.rst (run 21) and run_22_trunk_release.rst (runs 22 and 23),
run_24_functional_eco.rst (run 24), run_25_functional_eco.rst (run 25),
run_26_release_1_2.rst (run 26) and run_27_clean_release_1_2.rst (run 27).
release_1_0.rst records the release run on run 19's block,
release_1_1.rst the one on run 22's and release_1_2.rst the one on run 27's.

RTL freeze came with run 9: the RTL of 9cce983, 56,092 synthesized cells,
and a die of 265.248 x 166.320 um (44,116 um2) around a 263.088 x 164.160 um
core, typed into flow/config.mk.
