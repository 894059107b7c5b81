Release 1.2: the release run on run 27's block
===============================================

Release 1.2 is the block that run 27 built (runs/run_27_clean_release_1_2.rst):
one `make signoff THREADS=8 FLOW_THREADS=8` on a fresh clone of 81fa943 with
an empty build folder, which gave SIGNOFF PASS and make signoff: 0 failed.
The release run then ran in that clone and build folder, with the checkout
moved to 89b16b8, which adds to 81fa943 only documents and runs/signoff.csv
as run 27's `make signoff` recorded it. The block, its GDS and its views are
run 27's.

The release run
---------------

``signoff run signoff/fc_tx_crypt.toml --release -j 12``, 23:52:34 to
00:04:13 UTC (699 s), alone on the machine::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  crossings    5 of 5 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  macros       15 of 15 items passed, 164 s
    PASS  corners      11 of 11 items passed, 165 s
    PASS  frozen       7 of 7 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 478 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 478 s
    PASS  sdc          21 of 21 items passed, 479 s
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  power        4 of 4 items passed, 519 s
    PASS  rtl          7 of 7 items passed, 551 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=544 bench_tag_latency=12 synth_cells=56130 die_area_um2=44116 core_area_um2=43189 cell_area_um2=8768.1 wire_length_um=6.3515e+05 power_mw=116.14 period_ns=1 setup_slack_ns=0.017695 hold_slack_ns=0.008072 timed_endpoints=35998 exceptions=23 excepted_endpoints=2174 max_delays_ns=11.5
    SIGNOFF PASS fc_tx_crypt: 30 passed; not applicable: lock, antenna, levels, faults

The clone had no locked limits beside it, so lock was not applicable there.
``signoff lock`` in the project's own checkout printed ``LOCK PASS`` (0 of
1 locked files missing or changed). record compared the 17 figures with
runs/signoff.csv as run 27's sign-off wrote them, and all 17 passed. frozen
judged the block against run 27's start (914 cells added, 773 removed, each
listed under except).

Notes
-----

- The SRAM paths, their power and the IR drop are estimates on
  typical-only views (the power check's note).
- rtl: 583 of 26,740 compare points rest on 20,000 random cycles, not on a
  proof (its note).
- Two mutants survive, 28 of 30: number 7, a reset constant of an AES round
  unit's phase, and number 21, the write clock of FIFO bank 1 inverted, as
  in release 1.1.
- drc judged its default draw only. The draws of seeds 1 to 20, which
  judged 109 of the 138 grid cells that hold the patch, were made on run
  25's block (runs/run_26_release_1_2.rst) and not repeated on this GDS.
