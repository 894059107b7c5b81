Run 20: trunk route first, held through the main detailed route (trials)
=========================================================================

Run 20 is a set of scratch trials for rule 2 on run 19's global-routed block
(5_1_grt.odb of run 19), none of them a flow run. They judge the method of
the plan's trunk route before it goes into the flow. The scripts are kept
under runs/run_20/ with this record. Each detailed route ran on 6 threads
beside other work, so their times are not the flow's.

Trunk alone
-----------

runs/run_20/trunk_route.tcl routes the 354 trunk nets (listed by
runs/run_20/trunk_list.tcl with check_rules.tcl's tracing) on a copy of the
block from which every other signal net is removed, as are the cells more
than 0.5 um from a pin window, with the M6 and M7 guides widened by one
routing cell and M2 to M5 obstructed outside the windows. It uses the flow's
detailed_route arguments.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Trial
     - Windows (um, across x along)
     - Violations by pass
     - Result
   * - T1
     - M2, M3 0.4; M4 0.6 x 0.12; M5 0.3 x 0.8
     - 825, 54, 30, 7, 7, 6, 6
     - stopped after seven passes: shorts and spacing to the M5 supply pair
       at x = 98.5 um, which a 0.3 um window cannot leave
   * - T2
     - M2, M3 0.4; M4 0.8 x 0.15; M5 0.5 x 0.8
     - 817, 41, 21, 0
     - clean, 31:48, 16.3 GB

runs/run_20/transfer.py copies T2's wires into the full global-routed block,
re-encoded with the wire type FIXED (7,441 tech vias, 2,589 patches, no
block via). runs/run_20/compare.py compares the trunk wires of two
databases shape by shape and fails on a copy in which one M6 end was moved
by 64 nm (``FAIL 1 trunk wires changed``). check_rules.tcl on the full block
with T2's trunk: 26 of 354 nets, 35 dips (M3 0.11 um, M4 0.12 um, M5
9.76 um), no run past pin access. What is left are M5 steps of one or two M6
tracks inside pin windows, where no pin of the net reaches them along the
lower layers.

Main detailed route round the held trunk
----------------------------------------

M1: the flow's detailed-route step (ORFS do-5_2_route with flow/config.mk,
6 threads) on the full global-routed block with T2's trunk as FIXED wires.
The router ran its passes in incremental rip-up mode, as it does whenever a
net is fixed, and converged:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19
     - M1
   * - Violations by pass
     - 30,005, 3,497, 1,957, 114, 0
     - 29,981, 2,552, 1,155, 52, 4, 3, 3, 0
   * - Detailed route
     - 3,973 s on 8 threads, 25.4 GB
     - 6,598 s on 6 threads on a shared machine, 25.5 GB
   * - Signal wire, vias
     - 631,918 um, 689,070
     - 630,319 um, 668,860
   * - Trunk wire, of it on M2 to M5
     - 10,564.7 um, 718 um
     - 10,522.9 um, 360 um
   * - Rule 2 (check_rules.tcl)
     - 66 of 354 nets (before the ECO round)
     - 26 of 354 nets, 35 dips, 9.99 um
   * - Rules 1 and 3
     - pass
     - pass

compare.py found all 354 trunk wires byte-identical before and after the
route, still FIXED. The residual of rule 2 is exactly T2's. The trunk nets
stay ordinary signal nets: extraction gives each of them a net in the SPEF
(clknet_0_core_clk 6.398 fF of wire), and write_def prints them as FIXED
wiring before extraction and as ROUTED after it, since the extractor
re-encodes the wires in memory.

A second trunk pass
-------------------

T3: runs/run_20/retarget.py keeps the 328 trunk nets that pass as FIXED wires,
clears the 26 that do not and obstructs each offending segment on its layer
(34 obstructions; one left out beside a kept wire), and trunk_route.tcl
routes the 26 again with the T2 windows: 162, 13, 10 and 0 violations,
26:53, 14.5 GB, the 328 held nets byte-identical. Rule 2 in the full block:
11 of 354 nets, 16 dips and 1 run past pin access, 5.55 um in all. An
obstruction on the exact segment mostly moves the step to the next M5 track
of the same window.

T4: runs/run_20/window_block.py keeps the 343 passing nets of T3 as FIXED,
clears the 11 that do not, and obstructs on M5 and M4 the whole window of
every other trunk pin that an offending segment lies in (53 rectangles),
leaving the windows of the 11 nets open. The pass routed clean (68, 16, 0;
28:13, 14.4 GB) and left the 343 held nets byte-identical. Rule 2 in the
full block: 6 of 354 nets, 7 dips on M5, 3.39 um. Five of the dips are
steps through a net's own pin window (M6 down to M5 beside the pin's via
stack and up to another M6 track), most of them beside an M5 or M6 supply
strap, which other nets' windows cannot reach; two moved into another
buffer's window. Neither the T3 nor the T4 trunk has been through the main
route. window_block.py reads the per-segment list of the copy of the check
that T3 used, not yet the FC_SEGMENTS file.

What this decides
-----------------

- Holding the trunk works: the main route converges round FIXED trunk wires
  and leaves them unchanged, and the trunk's lower-layer wire halves.
- Rule 2 is not yet at 0 by this method: 26, 11 and 6 nets after one, two
  and three trunk passes (9.99, 5.55 and 3.39 um). What is left are M6 track
  steps made on M5 inside a net's own pin window, beside supply straps. The
  way not yet tried is a window cut to what each pin needs: on M5 only the
  via stack's column, wider only where an M5 strap pair forces the stack
  aside, and on M6 a single track beside the pin.
- The trunk pass costs about 30 minutes on 6 threads, most of it the first
  pass, which sweeps the whole die.
- Two hazards from the router's source, to be guarded in the flow: its
  near-marker passes (iterations 23, 30, 37 and on) rip up nets near markers
  without checking whether they are fixed, and it never writes fixed wires
  back, so the flow must stop if a route reaches iteration 23. And where the
  ECO round moves a cell, it clears the wires of that cell's nets, so a
  trunk net there would be routed again as an ordinary net; the round must
  leave trunk cells in place or route such a net with the trunk's windows.

Scripts
-------

runs/run_20/ holds the trial scripts, run with openroad (-python for the .py
files) on copies of the databases: trunk_list.tcl, trunk_route.tcl
(FC_WIN, FC_MARGIN and FC_EXTRA set the windows, the kept-cell margin and
extra obstructions), transfer.py, retarget.py (which now reads
check_rules.tcl's FC_SEGMENTS file; T3 read the same segments from a copy of
the check with a per-segment list, and on T2's block the script as committed
writes the same 34 obstructions and the same list of kept nets), compare.py and its bad input alter.py,
wirelength.py, post_check.tcl, def_check.tcl, main_route.sh and
window_block.py. They are not part of the flow.
