Run 22: the trunk stage through the ECO round and sign-off, rule 2 at 0
=======================================================================

Run 22 is ``make signoff THREADS=8 FLOW_THREADS=8`` on a clean clone of
f6871f5 with an empty build folder, on a new build machine (run 21's was
replaced during its detailed route, and its build folder with it). f6871f5
has the flow of 21b625c: the trunk stage, the ECO round's trunk guards and
rule 2's join of vias inside a segment. The run went in three steps of one
checkout and one build folder:

1. at f6871f5, from synthesis to the ECO round, which the trunk comparison
   after it stopped (below);
2. at 5928836 (80a7b3c and 5928836 change the ECO round, below; nothing
   before it changed, and make found every earlier stage up to date), the
   ECO round again, the final stage and the sign-off: ``SIGNOFF FAIL`` on
   rebuilt only, since views/ still held release 1.0's timing models;
3. at 07f2225, which commits the timing models written in step 2 (the
   abstract was byte-equal to release 1.0's), ``make signoff`` again (1,895
   s): make found every stage up to date but the final stage's GDS merge,
   which it ran again from the same 6_final.def, and the sign-off ran on the
   same block (below).

The flow up to the ECO round
----------------------------

Stage times on 8 threads (ORFS's table; this machine is faster than run 19's):
synthesis 19 s after Yosys's 152 s, global placement 467 s, the tree 473 s,
global routing 381 s, the trunk stage 2,282 s, detailed routing 3,017 s
(peak 25.4 GB).

The trunk stage repeated run 21 exactly (runs/run_21_trunk_stage.rst): the
same 354 nets, the same four passes with the same router figures (768, 43,
20, 0; then 92, 14, 5, 0; 15, 0; 15, 0), the same offender after pass 2 and
pass 3 (clknet_1_0_0_u_ghash.header_clock, one M5 step of 0.13 um in the
windows of clkbuf_2_0_0_core_clk_regs), and after pass 4::

    trunk: pass 4: PASS rule_clock_layers 0 violations on 354 non-leaf core_clk nets

The main detailed route converged round the FIXED trunk wires in eight
passes: 29,927, 2,558, 1,129, 49, 3, 2, 2 and 0 violations (run 19 without
the stage: 30,005, 3,497, 1,957, 114, 0). The trunk comparison after it::

    compare: 354 trunk nets, 354 with equal shapes, 354 with equal wire data and opcodes apart from the wire type, 354 byte-identical; wire types ["0:['FIXED']", "1:['FIXED']"]
    compare: PASS all trunk wires unchanged

The ECO round, first start
--------------------------

The round routed clean at its first attempt (351, 26, 10, 0 violations),
with no net cut on its own pin at a worker boundary, so the DRT-1231 stop of
runs 15 to 19 did not come back and the retry was not used. But the trunk
comparison after it failed::

    compare: FAIL 34 trunk wires changed

36 trunk nets had no wire in the round's global-routed block
(5_4_eco_grt.odb), and each of them has on it one of the 26 clock buffers
that the round's skew step swapped in flavour (such as clkbuf_stage_150,
BUFx4 RVT to LVT). A swap made on a copy of the routed block with the
database alone kept both of that buffer's wires; in the round the swaps came
after ``global_route -start_incremental``, and the incremental global router
marks every net of a swapped cell as changed, whose wire is then lost. The
detailed route routed those 36 nets again as ordinary wires, 34 of them
differently. The round's own check on touched nets did not see it, since a
swap in flavour counts as untouched. Up to release 1.0 the same happened to
the nets of every cell swapped in flavour: the round's line "cells changed
only in flavour kept their wires" was not true of their wires.

80a7b3c makes every swap between flavours of one cell before the
incremental global route starts (38 in this round), and only the swaps in
size after it (9), and stops the round if a trunk net has no wire before or
after that route. 5928836 makes a round that is redone start from the
routed block (5_3_fillcell.odb), since the first start had already copied
its block over 5_route.odb.

The ECO round, second start
---------------------------

::

    eco: routed block, worst setup 7.7 ps, worst hold -12.0 ps
    eco: 23 pins over 305.0 ps on the routed wires
    eco: 21 drivers step up for slew
    eco: 580 core_clk port registers, mean flop clock arrival 363.3 ps, latest port register 46.2 ps after it at SS, 59 later than 40 ps
    eco: 0 clock buffers above the late port registers to SLVT, latest port register 46.2 -> 46.2 ps after the mean at SS
    eco: 26 clock buffers change flavour for skew, 96.9 -> 72.6 ps at SS late
    eco: latest port register 34.7 ps after the mean at SS late
    eco: 38 swaps in flavour before the incremental global route, 9 in size after its start
    eco: after repair, before routing, worst setup 14.1 ps, worst hold 5.3 ps
    eco: every trunk net has its wire before the incremental global route ends (354 nets)
    eco: 30 nets rerouted, 38 cells changed only in flavour kept their wires
    eco: every trunk net has its wire after the incremental global route (354 nets)
    eco: 0 nets split on a pin at a worker boundary

The round's route was clean at its first attempt (172, 15, 5 and 0
violations), and the trunk comparison passed after it and on the final
block (354 of 354 byte-identical).

Sign-off
--------

scripts/signoff.sh in step 3::

    signoff: SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS check_utilization
    PASS check_rules
    PASS check_skew
    PASS check_vt
    PASS four_state
    PASS scan_shift
    PASS check_integration
    PASS own_checks_bad_inputs
    make signoff: 0 failed

Step 2's sign-off gave the same 27 checks and own checks, with rebuilt
failing on the timing models (1 of 3 items) and no own check open. signoff/
pending is empty: every own check passes, rule 2 among them
(runs/rules_run22.txt)::

    PASS rule_m7_tracks           0 violations, 829 reserved tracks clear
    PASS rule_clock_layers        0 violations on 354 non-leaf core_clk nets
    PASS rule_padding             0 violations on 12855 cells with five or more signal pins

Beside release 1.0 (run 19), from the sign-off's report and the own checks
(runs/paths_run22.txt has the worst func paths at SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Release 1.0 (run 19)
     - Run 22
   * - setup, func SS
     - 0
     - +9.8 ps
     - +16.8 ps (the same path, rxdma_in_data[9] into stage 1)
   * - hold, func FF / SS
     - 0
     - +6.8 / +12.7 ps
     - +7.2 / +13.1 ps
   * - port-register skew, core_clk func SS / TT / FF
     - 50 ps
     - 30.9 / 28.5 / 30.0 ps
     - 33.2 / 23.7 / 21.9 ps
   * - clock-pin slew at TT
     - 60 ps
     - 47.9 ps
     - 47.2 ps
   * - slew at SS
     - 320 ps
     - 302.9 ps
     - 306.0 ps (u_rxdma_pipe.out_data[30] D)
   * - core-clock skew (check_skew.tcl) SS / FF
     - 80 ps
     - 68.5 / 56.1 ps
     - 68.9 / 48.9 ps
   * - IR drop VDD / VSS
     - 2%
     - 0.85 / 1.25%
     - 0.83 / 1.25% (8.7 mV)
   * - power, workload at TT
     - none
     - 116.2 mW
     - 116.1 mW
   * - wire length
     - none
     - 631,892 um
     - 630,300 um

Setup gained 7.0 ps on the same path (runs/paths_run19.txt against
runs/paths_run22.txt): the budget's reference arrival is the same (817.3
and 817.1 ps), the data arrives 6.3 ps earlier, most of it in the first
hold buffer (hold9278, 180.0 to 176.1 ps, its load 8.93 to 8.38 fF on a wire
routed again), and the capture clock comes 0.6 ps later. Three figures lost a
little, each within its limit:

- port-register skew at SS, 33.2 ps against 30.9 ps: the figure is the
  largest distance from the mean arrival over 753 port registers, and the
  same register sets it as in release 1.0 (runs/run_18_eco_slew_clock.rst):
  AES round unit 3's load flop, u_aes_chain.g_unit[3].u_round_unit.load,
  now at 311.3 ps against a mean of 344.6 ps (release 1.0: 313.9 against
  344.8). Its clock comes 2.6 ps earlier; every trunk net above it was routed
  again by the trunk stage, on M6 and M7 alone. The round's port step only
  moves late registers earlier (SLVT above them), so it does not act on an
  early one. At TT and FF the figure fell by 4.8 and 8.1 ps.
- slew at SS, 306.0 ps against 302.9 ps, at the D pin of rxdma stage-2
  register out_data[30] (release 1.0: out_data[6]). The round stepped its driver, _054060_, from INVx6
  RVT to INVx13 LVT, the top of its ladder that it took, and read 306.1 ps
  after the step; the round's slew step stops at 305 ps only where its ladder
  reaches it. The rxdma band's wires were routed again round the trunk's
  fixed wires, so their lengths differ from release 1.0's; the old block's
  wire for this net was not compared, since no database of release 1.0 is
  left.
- core-clock skew at SS, 68.9 ps against 68.5 ps (check_skew.tcl, limit
  80 ps); at FF it fell from 56.1 to 48.9 ps.

Run 23: the same flow in one command
------------------------------------

Run 23 is ``make signoff THREADS=8 FLOW_THREADS=8`` on another clean clone
with an empty build folder, started at 5928836 beside run 22's steps 2 and
3 (so the two shared the machine's cores for about an hour). Its checkout
moved to 07f2225 during the trunk stage; that commit only adds the timing
models to views/, which the sign-off reads at the end. One command, 11,185 s:

    signoff: SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make signoff: 0 failed

Every own check passed, with their bad inputs. The trunk stage, the main
route and the ECO round printed run 22's figures (pass 4 at 0 of 354, the
round's route 172, 15, 5, 0), the trunk comparisons passed after every
route, the final database is byte-equal to run 22's (cmp), the views equal
the committed ones, and its ``--record`` left runs/signoff.csv as run 22 wrote
it.

What was not done
-----------------

- The drc check judged its default draw of 92 windows on this block, in the
  sign-off and in the release run, and with seeds 1 and 2 after it (about 175
  windows in all, 0 markers, runs/release_1_1.rst); not with the other seeds
  that release 1.0 ran.
- The first start of the ECO round and its logs are kept only in this record;
  the block comes from the second start.
