Run 27: one clean make signoff of release 1.2
=============================================

Run 27 is `make signoff THREADS=8 FLOW_THREADS=8` on a fresh clone of
81fa943 with an empty build folder, from 18:49:52 to 22:42:16 (3 h 52 min).
It rebuilt release 1.1's block from its release commit as the start,
synthesized the new RTL, made the patch, wrote the views, ran the sign-off
command and the own checks. No stage was taken from an earlier build.

Verdicts
--------

The sign-off command and make signoff::

    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, antenna, levels, faults, record
    make signoff: 0 failed

Every own check passed: check_utilization, check_rules, check_skew,
check_vt, four_state, scan_shift, check_integration and
own_checks_bad_inputs (whose bad scan-shift case failed on 2 of 16 chains,
as it must). lock was not applicable in the clone, which has no locked
limits beside it; ``signoff lock`` in the project's own checkout printed
LOCK PASS. record wrote 15 figures to runs/signoff.csv (committed in
89b16b8), which the release run compared (runs/release_1_2.rst).

The figures line::

    figures: bench_frame_cycles=544 bench_tag_latency=12 synth_cells=56130 die_area_um2=44116 core_area_um2=43189 cell_area_um2=8768.1 wire_length_um=6.3515e+05 power_mw=116.14 period_ns=1 setup_slack_ns=0.017695 hold_slack_ns=0.008072 timed_endpoints=35998 exceptions=23 excepted_endpoints=2174 max_delays_ns=11.5

Start
-----

The start (release 1.1's block, rebuilt from 07f2225 by that commit's own
make in build/start) took 2 h 12 min, 18:49 to 21:02. Its final database::

    19c81fc0e1cd337d52d0a5ae03774d717018a943f72706d7b8e9e63cbd82ffeb  run 27's start
    92d8cbde6d522cdeba152ebdc5fc5d9904a71f4dd30f5dadce0f9807e3eb94  run 22's 6_final.odb (release 1.1)
    30cf3adc16caf3505b0b7dfb1cf1aa3d9f30866d2f8aa6b20fc0db507a1f6f73  run 24's start

Run 22's checksum is as run 24's record gives it, 62 of its 64 digits; the
full value is not on record. The bytes differ from run 22's all the same,
as run 24's did, and run 24's and run 27's differ from each other. The database was read and
written again twice in OpenROAD, and every copy had the same checksum as the
start, so write_db is deterministic and the difference lies in what the
databases hold. Run 24 compared its start with run 22's database and found
the same instances, places, nets and routed wires. Run 22's database is not
on this machine, so run 27's start was not compared with it beyond that
checksum. The start's own trunk comparison passed, and frozen, which judges
the patched block against this start, passed all 7 items.

Patch
-----

The patch's stages, beside the start's 2 h 12 min:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - generic netlists
     - 61 s
     -
   * - cones
     - 21 s
     - 299 changed endpoints, 878 cells copied, 749 nets taken from the
       start, 773 cells removed as dead, 1,569 nets whose pins changed
   * - place
     - 26 s
     -
   * - route
     - 1,420 s
     -
   * - trunk held
     - 2 s
     - trunk compared
   * - timing
     - 2,560 s
     - 3 rounds
   * - finish
     - 79 s
     - fill, GDS
   * - total
     - 69 min
     - beside 2 h 12 min for the start

The new RTL's synthesis (2 min 11 s) ran before the patch stages. The views
and the sign-off took the remaining 29 minutes (22:13 to 22:42).

Figures
-------

Every figure is the sign-off command's or an own check's, from this run.

- Setup +17.7 ps at SS, rxdma_in_data[9] to u_rxdma_pipe.stage1_data[9].
- Hold +8.1 ps at FF and +10.9 ps at SS, scan_in[12] to
  u_tx_fifo.frame_words[5]/SI.
- pay_tready output setup +19.2 ps at SS, from the core reset synchronizer.
- Port-register skew core_clk 33.3 ps SS, 23.7 ps TT, 21.9 ps FF (func);
  hclk 17.9 ps SS.
- Clock-pin slew at TT 47.2 ps, 0 of 8,013 pins over. Slew at SS 306.0 ps
  at u_rxdma_pipe.out_data[30]/D.
- Core-clock skew 69.1 ps SS and 48.9 ps FF (check_skew).
- IR drop 0.83% VDD, 1.25% VSS (8.72 mV). Power 116.1 mW at TT.
- Wire 635,150 um. Utilization 47.7% final, 45.7% at synthesis.
- 60,661 standard cells (check_vt): release 1.1's 60,520 with 914 added
  and 773 removed. SLVT 656 of them, 1.08%.
- Rules: 0 of 829 M7 tracks, 0 of 354 non-leaf core_clk nets, 0 of 12,884
  cells without padding.
- equiv passed in 106 s, rtl with 583 of 26,740 compare points resting on
  20,000 random cycles (its note), mutants 28 of 30 (93.3%, control 100%),
  coverage 99.4% lines and 98.3% branches.

These are the figures of run 26 (runs/run_26_release_1_2.rst), where each
is traced against release 1.1, except the core-clock skew by check_skew at
SS (69.1 ps here; the sign-off's own clock_skew figure is in the release
run's check list).

DRC
---

The default draw of the drc check passed in this run (3 of 3 items) and in
the release run. The draws of seeds 1 to 20 that run 26's record counts
(276 of the 459 grid cells, 109 of the 138 that hold the patch) were made on
run 25's block, which is not on this machine; they were not repeated on run
27's GDS. Not every window that holds the patch has been judged.
