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
clone at 83ec4df. A rebuild at 83ec4df gives the same guides, since the
global route is the same and the rewrite is applied once.
