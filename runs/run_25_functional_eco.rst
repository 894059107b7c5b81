Run 25: functional ECO on release 1.1, patch route and timing
==============================================================

Run 25 continues run 24 in the same clean clone and build folder: the start
(release 1.1's block, rebuilt from 07f2225 by run 24 in 2 h 39 min), the new
RTL's synthesis, the generic netlists and the cones were kept by their
content keys, and the checkout moved forward as the fixes below landed. Each
later stage ran again from the first whose inputs changed. Every figure here
is from that build at 8 threads unless it says otherwise.

Placement
---------

Run 24's patch nets came to 63.8 mm of half-perimeter at placement against
9.7 mm for the nets that the patch reused from release 1.1: each new cell sat
at the plain mean of every pin on its nets, so one scan-enable or select net
of 60 pins outweighed the register that a cone drives (the new driver of
enabled[1] stood 80 um from its register). The global route then laid 26 mm
of the patch's guides on M6, and the detailed route could not clear about
1,000 shorts there round the state RAM's outputs.

flow/patch_place.tcl now seeds each new cell at the weighted mean of its
nets' centres (weight 1/(pins - 1), nets over 30 pins left out), in twenty
passes. The patch nets came to 15.8 mm, their M6 guides to 3.7 mm, and the
legalizer's largest move was 23.2 um.

Route
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Violations after iterations 0, 1, 2, ...
   * - 24, attempt 3
     - 16,215, 4,245, 3,032, 2,223, 1,929, 1,902 (stopped)
   * - 25, development copy (no split nets cleared)
     - 3,505, 953, then DRT-1231 on value[125] SE (net8401) in iteration 2
   * - 25, flow (ecb8a9b + 72c9c94)
     - 3,559, 942, 749, 179, 4, 0

The stops with DRT-1231 were on wires that release 1.1's route had left in
two pieces on a pin, on a gcell line of the third pass's worker grid: the
router's passes shift their 7-gcell workers, and flow/eco_route.tcl had
searched only the first pass's lines. It now searches every gcell line. In
the start that finds 10 nets (net8401 and _002109_, the two stops of run 24,
among them), none on the first pass's lines. Their wires are cleared before
the route, which then converged in one attempt: 1,229 s for the stage, peak
25.5 GB, 635,087 um of wire against 630,347 um in release 1.1. All 354 trunk
nets were byte-identical after it (flow/trunk_compare.py).

Timing
------

The first timing stage (one round) read the routed patch at -521.2 ps
setup, on pay_tready: new loads of the patch hang on the synthesized nets,
ahead of the buffers that release 1.1's placement had put behind them, and
one AOI21x1 (_065636_, the core reset's) drove 54 pins and 90.9 fF with a
slew of 1.14 ns. The repair mended that net. Two faults of the stage then
showed:

- It had marked every start cell dont_touch, and repair_design stopped with
  RSZ-3006 (no buffer before a dont_touch load). Start cells may now be
  sized; one sized to another width gets its master back, and none moves.
- Loading a database does not set the flow's cells not to use, and the
  repair buffered long nets with HB1xp67 delay cells (112 ps on the worst
  path, 26 fF on one against its 23 fF limit). They are set now, with the
  ECO round's margins.

With both fixed, the sign-off command's timing group on the patched block
(--only timing, its own extraction) read setup -22.5 ps, 48 endpoints, all
in the new enabled[] cones (slot_state[10] to enabled[32]), hold +8.1 ps,
and every slew and capacitance item passed. The repair had read +8.4 ps: it
has no parasitics for the nets that it makes or splits (EST-0027), so those
nets count as free until they are routed. The timing stage therefore runs up
to three rounds, each from the extracted wires of the last.

.. list-table:: Timing rounds (flow/patch_timing.tcl, the flow's own extraction)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Round
     - Routed input
     - Repair
     - After repair, before routing
   * - 1
     - setup -521.2 ps, hold +5.0 ps, 491 slew and 2 capacitance misses
     - 36 cells added, 10 start cells sized in place, 6 given their master
       back; 71 nets routed again
     - setup -88.3 ps, 11 slew misses
   * - 2
     - setup -22.5 ps (as the sign-off command read the same block), hold
       +5.3 ps, no slew miss
     - 1 buffer; 3 nets routed again
     - setup +17.0 ps
   * - 3
     - setup +17.0 ps, hold +5.3 ps, no slew miss
     - none: the stage ends
     -

Each round's route ended with no violation in one attempt. The block's
wire came to 635,145 um.

Time
----

The patch's stages, beside the start's 2 h 39 min for release 1.1's whole
flow:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - generic netlists (run 24)
     - 71 s
   * - cones (run 24)
     - 20 s
   * - placement
     - 29 s
   * - route
     - 1,229 s
   * - trunk held
     - 2 s
   * - timing, three rounds
     - 2,810 s
   * - finish (fill, report, GDS)
     - 81 s

About 70 minutes in all, a little under half of it in the timing rounds'
extractions and routes. runs/patch.png is the patch on the floorplan, drawn
by `make patch-picture` (scripts/patch_image.py), which also wrote
runs/patch_windows.txt: the 138 cells of the DRC window grid (27 x 17) that
hold a new or resized cell or a rerouted wire.

Sign-off
--------

With the rebuilt timing models committed (974e56c; the abstract was
byte-equal to release 1.1's), `make signoff THREADS=8 FLOW_THREADS=8` ran in
the same clone and build folder at 974e56c, from 01:48 to 02:39. Every stage
of the patch was up to date by its key. The verdict::

    SIGNOFF FAIL fc_tx_crypt (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, levels, faults, record
    make signoff: 3 failed

- equiv (2,710 s, with patience 4): 532 of 8,013 registers' next states and
  6 of 1,975 macro inputs were left undecided, starting with
  u_frame_merge.u_crc.crc_q[0] and the wdata_in[51] inputs of the tx_fifo
  banks. These lie outside the patch. files.synth is the new RTL's full
  synthesis, which ABC mapped afresh, so the start's gates in the CRC and
  other XOR trees no longer match its structure, and the proofs ran out of
  time. An undecided point fails equiv. Not tried: a files.synth that is the
  start's netlist with the new cones copied in, which the layout matches
  gate for gate. That kind of netlist is written by the cones stage already.
- scan_shift: the check found no scan chain list (scan_chains_cts.txt) beside
  the patched block, since the finish stage did not link the start's; the
  patch adds no flop. flow/patch.sh now links it (the fix has not been run).
- own_checks_bad_inputs: its scan-shift bad case failed on the same missing
  file.

Everything else passed. These figures are the command's, against release 1.1
(run 22):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Run 25
     - Cause of the change
   * - Setup slack, SS
     - +16.8 ps
     - +17.7 ps
     - traced in run 26's record: the same path (rxdma_in_data[9]); the
       input delay's reference register moved 0.9 ps earlier
   * - Hold slack, worst of both modes and corners
     - +7.2 ps (FF)
     - +8.1 ps (FF)
     - traced in run 26's record
   * - Port-register skew, core_clk, func, SS
     - 33.2 ps
     - 33.3 ps
     - the same register; this row first compared 33.2 ps with the shift
       mode's 39.9 ps (release 1.1: 39.8 ps)
   * - Core-clock skew, SS
     - 69.5 ps (sign-off's figure)
     - 69.5 ps
     - 0.03 ps apart; check_skew's 68.9 ps is its own reading
   * - Static IR drop, VSS
     - 1.25%
     - 1.25%
     - unchanged
   * - Power, TT
     - 116.1 mW
     - 116.1 mW
     - unchanged to 0.1 mW
   * - Wire
     - 630,347 um
     - 635,146 um
     - the patch's nets

Frozen passed all 7 items: 914 cells added, 773 removed (all listed under
except), 10 resized in place, 0 moved, 2,641 nets rerouted. The three
manufacturability rules passed (check_rules), utilization 47.7% final,
SLVT 1.08%.

DRC
---

The default draw (in the sign-off run) and seeds 1 to 10 (`signoff run
--only drc --seed N -j 3`, each with its own --out) all passed. Together they
judged 247 of the 459 grid cells, and 96 of the 138 that hold the patch
(scripts/drc_windows.py --need runs/patch_windows.txt, which exits 1 while
any is left). The last draws added 4 to 7 new cells each. The 42 not judged
lie in the north-west block between the state RAM and the frame builder and
along the rerouted nets' ends: columns 2 to 17, rows 7 to 16.

Not done
--------

No SIGNOFF PASS, so no release run. Release 1.1 stands. The margins above
were not traced path by path beyond the setup path.
