Release 1.0: the release run on run 19's block
===============================================

Release 1.0 is the block that run 19 built with one ``make signoff`` from a
clean checkout of d030475 (runs/run_19_clean_signoff.rst). The release run
read a clean checkout of 93e709e, whose flow inputs equal d030475's, beside
run 19's build folder, so that the block, its GDS and its views are run 19's.

The release run
---------------

``signoff run signoff/fc_tx_crypt.toml --release -j 6``, 2,304 s::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the locked limits are not beside that checkout, so nothing was compared; line abridged)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  crossings    5 of 5 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  electrical   13 of 13 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 287 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  corners      11 of 11 items passed, 289 s
    PASS  power        4 of 4 items passed, 717 s
    PASS  bench        16 of 16 items passed, 726 s
    PASS  macros       15 of 15 items passed, 840 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  coverage     3 of 3 items passed, 1191 s
    PASS  routing      6 of 6 items passed, 1385 s
    PASS  gatesim      24 of 24 items passed, 1628 s
    PASS  constrained  19 of 19 items passed, 2095 s
    PASS  clocks       16 of 16 items passed, 2095 s
    PASS  exceptions   3 of 3 items passed, 2095 s
    PASS  sdc          21 of 21 items passed, 2096 s
    PASS  rtl          7 of 7 items passed, 2119 s
    PASS  drc          3 of 3 items passed, 2235 s
    PASS  mutants      2 of 2 items passed, 2296 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=544 bench_tag_latency=12 synth_cells=56152 die_area_um2=44116 core_area_um2=43189 cell_area_um2=8755.1 wire_length_um=6.3189e+05 power_mw=116.2 period_ns=1 setup_slack_ns=0.009828 hold_slack_ns=0.006818 timed_endpoints=35998 exceptions=23 excepted_endpoints=2174 max_delays_ns=11.5
    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The checkout of the release run had no locked limits beside it, so lock was
not applicable there. ``signoff lock`` in the project's own checkout
printed ``LOCK PASS`` (0 of 1 locked files missing or changed). Its notes
are those of run 19's sign-off: the SRAM paths, their power and the IR drop
are estimates on typical-only views, 586 of 26,740 equivalence compare points
rest on 20,000 random cycles, and two mutants survive (28 of 30).

DRC over more of the die
------------------------

The kit has no sign-off deck, so the drc check runs the flow's KLayout deck
on a draw of 92 of the die's 459 windows of 10 um, weighted towards those
with more signal wire. The drc check ran alone with other seeds on the
same GDS (``--only drc --seed N``, each with its own output folder), and the
windows judged were counted from the cut GDS files that each run left.

Every run judged 0 markers. The markers in the rules that stock blocks break
too (not judged) were 58,193 to 65,752 a run, in 15 to 17 rules, all of them
GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.4-5,
M1.S.6, M4.S.3 to S.5, M5.S.5, V0.S.1, V1.S.4 and the AUX.2 via rules of V2,
V4, V5 and V7.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Run
     - Seconds
     - Judged markers
     - New windows
     - Windows judged in all
   * - sign-off of run 19 (default draw; the release run drew the same 92)
     - 1,515
     - 0
     - 92
     - 92
   * - seed 1
     - 1,878
     - 0
     - 54
     - 146
   * - seed 2
     - 1,918
     - 0
     - 34
     - 180
   * - seed 3
     - 1,773
     - 0
     - 19
     - 199
   * - seed 4
     - 1,754
     - 0
     - 16
     - 215
   * - seed 5
     - 2,091
     - 0
     - 16
     - 231
   * - seed 6
     - 1,640
     - 0
     - 11
     - 242
   * - seed 7
     - 1,876
     - 0
     - 7
     - 249
   * - seed 8
     - 1,380
     - 0
     - 8
     - 257
   * - seed 9
     - 1,332
     - 0
     - 7
     - 264
   * - seed 10
     - 1,310
     - 0
     - 9
     - 273
   * - seed 11
     - 1,222
     - 0
     - 10
     - 283
   * - seed 12
     - 1,408
     - 0
     - 7
     - 290
   * - seed 13
     - 1,506
     - 0
     - 3
     - 293

scripts/drc_windows.py placed each run's windows on the die's grid of 27 x 17
windows (it fails on an output folder without window files). The map of the
293 windows judged, north at the top (``#`` judged)::

    ...#..##.####............#.
    ..##...####..#.####........
    .###.#.###....#####.#......
    ..##..######.########.#..#.
    .####..####..###########...
    ..#########.#..#########.#.
    #.#########.#.############.
    .##########...############.
    .#.#.##.###.###...#.#####.#
    .###..#####.####....####.##
    ####..#.###.####....####...
    ###..##.##.#.###.#...####..
    ####.##.########....#####.#
    ######..########....######.
    ####.#..###.####.....###...
    ######..########..#.####..#
    ###.#...##########...###...

The die is not covered. The draw favours windows with more signal wire, and
the windows new to each run fell from 54 to between 3 and 10, so covering the remaining 166
would take many more runs than a session holds. The windows not judged are
the ones with little signal wire: over the SRAMs (the column at the west
edge, u_astate, the four key RAMs, u_hpow and the six FIFO banks), in the
rxdma band between its two stages, in the empty channels between the key
RAMs, and in the north-east corner, which holds no cells. What lies there
is the supply grid, the macro grid over the SRAMs and the rxdma bus, whose
kinds of shape also stand in judged windows, but no window over the middle
of an SRAM was judged.

The flow's own DRC (the same deck over the whole GDS in one KLayout run, as
the flow's drc target runs it) was tried as well and stopped after 70
minutes, at line 186 of the deck's 561 (the active-width rules on 18 million
flat polygons); it gave no result.

Pictures
--------

runs/floorplan.png and runs/clock_trunk.png are drawn from run 19's final
database by scripts/floorplan_image.py and scripts/trunk_image.py
(``make floorplan-picture trunk-picture``). The floorplan's unit colours come
from cell names where synthesis kept them (8,423 of 60,523 cells) and
otherwise from the unit that most of a cell's neighbours on signal nets of up
to 16 pins belong to, so they are an estimate; 1,495 cells, most of them the
clock tree, have none. The trunk picture boxes the segments that
check_rules.tcl flags (with FC_SEGMENTS set it writes every trunk segment and
its verdict; its output is otherwise unchanged). Its totals match the rule's
line: 153 dips, 158.5 um, and 71 runs past pin access, 102.3 um.

The floorplan shows that the two 16 um channels between u_key0 and u_key1
and between u_key2 and u_key3 hold no rows: with the 2 um macro halos they
are 12 um wide, under the 14 um shortest row piece, so tapcell.tcl removes
them, and the round-unit logic stands beside the pairs instead.

What was not done
-----------------

- The DRC of the 166 windows not judged, above.
- Rule 2 stays open (signoff/pending, runs/run_19_clean_signoff.rst).
- The release run read run 19's block; no new ``make signoff`` was run for the
  commits after d030475, which change no input of the flow.
