Release 1.1: the release run on run 22's block
===============================================

Release 1.1 is the block that run 22 built (runs/run_22_trunk_release.rst):
a clean clone of f6871f5 up to the ECO round, 5928836 for the round, the
final stage and the views, and 07f2225, whose ``make signoff`` gave SIGNOFF
PASS on that block with its timing models committed. The release run read a
clean checkout of a1575ac, whose flow inputs and views equal 07f2225's,
beside run 22's build folder, so that the block, its GDS and its views are
run 22's.

The release run
---------------

``signoff run signoff/fc_tx_crypt.toml --release -j 6``, 1,480 s (beside
run 23 on 8 threads)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the locked limits are not beside that checkout, so nothing was compared; line abridged)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  corners      11 of 11 items passed, 256 s
    PASS  macros       15 of 15 items passed, 650 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 752 s
    PASS  clocks       16 of 16 items passed, 752 s
    PASS  constrained  19 of 19 items passed, 752 s
    PASS  sdc          21 of 21 items passed, 753 s
    PASS  bench        16 of 16 items passed, 806 s
    PASS  routing      6 of 6 items passed, 884 s
    PASS  coverage     3 of 3 items passed, 893 s
    PASS  gatesim      24 of 24 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  rtl          7 of 7 items passed, 1386 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 1472 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=544 bench_tag_latency=12 synth_cells=56152 die_area_um2=44116 core_area_um2=43189 cell_area_um2=8754.7 wire_length_um=6.303e+05 power_mw=116.14 period_ns=1 setup_slack_ns=0.016754 hold_slack_ns=0.007193 timed_endpoints=35998 exceptions=23 excepted_endpoints=2174 max_delays_ns=11.5
    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The checkout of the release run had no locked limits beside it, so lock was
not applicable there. ``signoff lock`` in the project's own checkout
printed ``LOCK PASS`` (0 of 1 locked files missing or changed). record
compared the 17 figures with runs/signoff.csv as run 22's sign-off wrote
them. Its notes are those of run 22's sign-off: the SRAM paths, their power
and the IR drop are estimates on typical-only views, 586 of 26,740
equivalence compare points rest on 20,000 random cycles, and two mutants
survive (28 of 30: number 7, a reset constant of an AES round unit's
phase, and number 21, the write clock of FIFO bank 1 inverted).

DRC over more of the die
------------------------

The kit has no sign-off deck, so the drc check runs the flow's KLayout deck
on a draw of 92 of the die's 459 windows of 10 um, weighted towards those
with more signal wire. The drc check ran alone with seeds 1 and 2 on the
same GDS (``--only drc --seed N -j 3``, each with its own output folder,
side by side and beside run 23), and the windows judged were counted from the cut
GDS files that each run left (scripts/drc_windows.py): each cut is placed in
a 27 x 17 grid of the die by the median of its layers' bounding-box centres.
The check's report does not give the windows' places, so the counts are
estimates: one cell of the grid took two cuts in the release run and in seed
1, so they may be a few low.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Run
     - Seconds
     - Judged markers
     - New windows
     - Windows judged in all
   * - release run (default draw)
     - 1,480 for the whole run
     - 0
     - 91
     - 91
   * - seed 1
     - 1,333
     - 0
     - 53
     - 144
   * - seed 2
     - 1,379
     - 0
     - 31
     - 175

The markers in the rules that stock blocks break too (not judged) were
58,425, 63,921 and 59,953 a run, in 16 or 17 rules. The other 11 seeds that
release 1.0 ran (runs/release_1_0.rst) were not run on this block, so about
280 windows, most of them where there is little signal wire (over the SRAMs,
in the rxdma band between its stages, in the empty north-east corner), were
not judged on it.
