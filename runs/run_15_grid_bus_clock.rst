Runs 14 and 15: power grid, bus layers, clock tree and margins
==============================================================

Both runs are ``make signoff THREADS=8 FLOW_THREADS=8`` on clean clones with
an empty build folder. They carry the fixes that run 13's record pointed to.

What changed after run 13
-------------------------

Power grid (a3255cd). Sign-off's drop analysis was run again on run 13's
final block with only the supply wiring redrawn (same instance powers, layer
resistances and M9 sources; a script of its own in a scratch folder, not
kept). Run 13's grid dropped 6.40% on VDD and 5.58% on VSS, all of it at the
FIFO banks on the east edge; the standard cells stayed under 9 mV. One change
at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 13 as built
     - 6.40%
     - 5.58%
   * - M8 and M9 pairs every 10.8 um (from 21.6)
     - 2.55%
     -
   * - and macro M5 pairs every 1.08 um over the banks' M4 bars
     - 1.46%
     - 2.71%
   * - and an M7 pair every 2.56 um (from 5.12)
     - 1.06%
     - 1.80%
   * - and an M7 pair every 1.28 um (built)
     - 0.80%
     - 1.10%

A macro grid with M6 straps as well (every 2.7 um) raised the drop at the
west bank column to 3.53%, and was not kept.

rxdma bus (a3255cd, 83ec4df). Run 13's worst bus net ran 149 um on M3, and
its INVx6's own output slew was 69 ps against 376 ps at the far end, so the
wire made the slew. flow/post_global_route.tcl moves the bus's runs from M3
to M5 and from M2 to M4 in the global route's guides.

Clock tree (a3255cd, fe41d24). Sinks more than 30 um from their driver get a
BUFx4 of their own at their median, a twin of the driver fed from its input;
leaf buffers of the rxdma stage regions join the region's group; a leaf
driver that stays more than 12 ps early on the ladder's slowest rung gets a
BUFx4 delay stage in front of it, up to three rounds; clock leaf nets route
on M4 and M5, where the tree was balanced (set_wire_rc -clock -layer M5),
instead of M2 and M3.

Margins (a3255cd): setup 25 ps, hold 15 ps, slew 20%, capacitance 10% in the
flow's repairs, from run 13's gap between global-route estimates and
extraction.

ECO round (a3255cd, 2277ae7): new and resized cells are padded by one site;
a cell that changed only its threshold flavour in place keeps its wires; a
detailed route that stops on DRT-1231 lists the nets of the pins it names,
and the next attempt starts in a fresh session from the database written
before the first.

Trials on run 13's placement
----------------------------

The tree step was run again on run 13's placed database (a copy outside the
repository) and judged by scripts/check_skew.tcl with FC_ESTIMATE=1, which
estimates the wires from placement (M5's resistance for clock nets):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS
     - Skew FF
   * - run 13 as built
     - 134.9 ps
     - 89.1 ps
   * - far sinks (only on nets of sinks alone) fed from their driver's output, stage-region leaf buffers in their region
     - 134.9 ps
     - 89.1 ps
   * - far sinks on twins, delay stages (fe41d24)
     - 93.7 ps
     - 76.7 ps
   * - and every upper buffer far from its loads moved to their median
     - 169.9 ps
     - 109.2 ps
   * - and only the gated trees' far upper buffers moved
     - 127.8 ps
     - 100.1 ps
   * - fe41d24 with the balance target at the 75th percentile of leaf means
     - 93.0 ps
     - 76.4 ps

With the far sinks' buffers fed from their driver's output, the leaf means
before balancing reached 471.3 ps against 442.1 ps for run 13's tree (the
buffer and its long wire came after the driver); fed as twins from the
driver's input they stayed at 442.1 ps. Only fe41d24's tree was kept. What is left is set by a few sinks: the latest
are flops of AES round unit 0 (middle_valid at 406 ps), whose gated tree has
level-2 buffers west of key RAM 0 and flops as far east as the bus band, and
the earliest are single GHASH flops inside leaves that are on target as a
whole.

Run 14
------

Run 14 (clean clone of a3255cd, a new placement under the new grid) fed the
far sinks' buffers from their driver's output. Its leaf means before
balancing reached 499.4 ps, and on its tree database check_skew.tcl read
190.8 ps at SS and 120.0 ps at FF (latest: AES unit 0 middle_valid at
473.8 ps). It was stopped during global routing, and run 15 started with the
twins and delay stages (fe41d24).

Run 15
------

Run 15 is a clean clone of 2277ae7 (fe41d24 and the ECO change). Synthesis 3
minutes, floorplan 2, placement 15, tree 8, global routing 23.

Tree: 36 far sinks on 23 twins, 33 leaf buffers joined their region, 617 leaf
drivers changed and 310 delay stages; the repair after the tree inserted
2,329 hold buffers (run 13: 450), since the stages moved clock arrivals::

    clock_balance: 617 drivers changed, 310 delay stages, leaf mean arrivals now 350.9 to 461.0 ps

check_skew.tcl with FC_ESTIMATE=1 on the tree database: 116.3 ps at SS and
91.2 ps at FF (latest: AES unit 0 slot[1] at 432.7 ps). A scratch
estimate of the port-register spread (not kept: registers with a
combinational path to or from a port, against the mean arrival of all
registers, wires estimated the same way) gave 60 of 728 over 50 ps, the
worst 68.1 ps, all of them rxdma stage-1 flops; on run 13's extracted block
the same script gave 44 over 50 ps, where sign-off's clocks check gave 48.

Global routing: no overflow; repair from -132.2 ps to +26.5 ps of setup (70
cells resized, 6 buffers) and 302 hold buffers. The guide rewrite::

    post_global_route: 828 guides of 489 trunk nets moved to M6 and M7, 0 trunk guides left below M6 beyond one routing cell
    post_global_route: 405 guides of 257 rxdma bus nets moved from M3 to M5, 0 bus guides left on M3 beyond one routing cell
    post_global_route: 14322 guides of 654 clock leaf nets moved from M2 and M3 to M4 and M5, 0 leaf guides left on M2 or M3 beyond one routing cell

Detailed routing stopped three minutes in, on its guides::

    [ERROR DRT-0218] Guide is not connected to design for net u_rxdma_pipe.stage1_data\[4\]
    [ERROR DRT-0229] genGuides_split split_indices is empty on M2.

Eight bus nets had a horizontal run left on M2 beside a vertical run moved to
M5, with no layer between them. 83ec4df moves the bus's M2 runs to M4 as
well. The rewrite of 83ec4df was applied to run 15's global-route database
(the global route itself unchanged; 271 more bus guides moved from M2 to
M4), a detailed route of that database got past its guides, and ``make
signoff`` went on in the same build folder from detailed routing, with the
clone at 83ec4df. A rebuild at 83ec4df should give the same guides, since
the global route would be the same and the rewrite is applied once; no
rebuild checked this.

Detailed routing took 67 minutes at 8 threads (26.5 GB at its peak) and
ended with no violations (17,509 after the first pass, 2,371 after the
second).

ECO round
---------

The round read the extracted block::

    eco: routed block, worst setup 14.3 ps, worst hold -10.2 ps
    eco: after repair, before routing, worst setup 14.3 ps, worst hold 5.0 ps
    eco: unlocked cells outside the stage regions: new 15 resized 0 other 0
    eco: 30 nets rerouted, 0 cells changed only in flavour kept their wires

Setup kept its margin through extraction (+14.3 ps, against -21.3 ps in run
13). The round's hold figure is the flow's view, with scan enable free. Its
detailed route stopped on DRT-1231 three times, each on the SE pin of a scan
flop that the round had not touched, in a fresh session each time (2277ae7)::

    [ERROR DRT-1231] Pin u_rxdma_pipe.stage1_data\[233\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_payload_pack.half_data\[0\]$_DFFE_PP_/SE does not have access point

The third attempt got past its first pass with 104 violations, and was
stopped 30 minutes after the round began, for the session's time; the block
went on without the round (a29e830's path). A trial of the same round on run
13's routed block (130 nets rerouted) had shown 140 violations in its first
pass, next to the new hold cells at the south rxdma pins. The pins it stops
on are scan-enable pins of flops whose nets the router tears up near the
rerouted ones. A likely cause, not checked: in a routed block the access
points of such a pin meet the wires of its neighbours, which the route from
scratch did not have to avoid. The round is not a dependable stage yet.

Sign-off
--------

``signoff run`` on the final block (the routed block without the ECO round)::

    SIGNOFF FAIL fc_tx_crypt (not signed off): 23 passed; failed: drc, slack, electrical; open: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 13
     - Run 15
   * - setup func SS
     - -21.3 ps
     - +14.3 ps
   * - hold FF (func and shift)
     - -2.5 ps, 1 endpoint
     - -13.7 ps, 6 endpoints (scan_in[3] and scan_in[9] into SI pins of
       AES round-unit flops)
   * - port-register skew SS
     - 83.2 ps, 48 of 756
     - 79.2 ps, 7 of 757 (AES round unit 0's slot[1] at 484.8 ps against
       the mean of 405.7 ps)
   * - clock-pin slew TT
     - 130.4 ps, 13 pins
     - 95.4 ps, 1 pin (u_payload_pack.hdr_ekj0[27])
   * - slew SS
     - 0.41 ns, 128 pins (bus 0.376 ns)
     - 0.532 ns, 56 pins: 24 on one net of a BUFx3 with 25 loads
       (place6308), 13 each on two more placement-buffer nets; bus 2 pins
       at 0.321 and 0.324 ns
   * - static IR drop
     - 6.40% VDD, 5.58% VSS
     - 1.10% (7.7 mV), pass
   * - drc
     - pass
     - 8 markers of V7.M7.EN.1 at y = 165.23 um
   * - power TT
     - 114 mW
     - 116.5 mW

The drc markers lie where the top VSS M8 strap (164.28 to 165.88 um, over
the core's top edge at 165.24 um) meets the M7 straps, which pdngen ended at
165.249 um, so the V7 cuts have no M7 beyond their end. The deck ran on 92
of the die's 459 windows, so more of them lie along that edge. After the
run the M8 offset moved from 2.0 to 3.2 um: pdngen alone on run 15's
floorplan then gives every M8 pair inside the M7 straps' extent and no V7
array with less than 11 nm of M7 at an end (at 1.27 um, the first try, the
top VSS strap still reached past the M7 ends and 206 arrays were short).
This is not yet run through sign-off.

Own checks: utilization (45.7% at synthesis, 47.9% final), rule 1, SLVT
share (0.76%), four-state, scan shift and the integration check pass.
scripts/check_skew.tcl on the extracted block: 149.3 ps at SS and 95.3 ps at
FF (run 13: 133.8 and 87.0), earliest AES round unit 0's load flop on its
twin buffer (322.9 ps), latest GHASH operand flops (472.1 ps); the placement
estimate at the tree had read 116.3 ps, so the tree still moves between the
estimate and the routed wires. Rule 2: 59 of 489 non-leaf nets (the delay
stages added 314 non-leaf nets; run 13: 48 of 175). Rule 3: 4 rxdma stage-1
flops abut a leaf buffer that joined their region, which the region's
unpadded members allow (runs/rules_run15.txt).

What run 15 shows
-----------------

- The grid change closed ir as the trials on run 13's block predicted
  (0.80% and 1.10% there, 1.10% here), and brought one drc rule back, now
  moved.
- The margins closed setup (+14.3 ps after extraction); hold at the scan
  inputs is the flow's view against sign-off's (the round's view read
  -10.2 ps, sign-off -13.7 ps).
- The far-sink twins and the stage regions cut the clock-pin slew and the
  port-register misses, but delay stages, tuned on estimated wires, did not
  hold up after routing: skew over all sinks rose. The tree needs to be
  judged on routed or better-estimated wires before more tuning.
- The ECO round cannot yet be relied on to land a repair on this block.
