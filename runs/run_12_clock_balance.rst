Run 12: clock tree balance and trunk guides
===========================================

Run 12 is a set of trial trees on one placed database (the regions.tcl
change of 7681ec4, placed from a clean build), each judged at the tree with
scripts/check_skew.tcl on placement parasitics (clock wires at M5's
resistance), and one of them taken through global and detailed routing to
judge the trunk guides. The clean run of 13 (from ced1f76) carries the
result.

Why the tree is skewed
----------------------

The tree builder draws each tree, the free one and the 24 behind clock gates,
as an H-tree over its own sinks and balances it alone. Three things added up
to run 9's 165.8 ps at SS:

- Keystream-buffer leaves of 4 to 12 flops were spread over up to 60 um, and
  taps that fell on a key RAM were moved to the nearest free site, up to
  60 um from their flops. The leaf wires ran on M2 to M4 and gave the 216 ps
  clock-pin slew at TT that sign-off reported.
- The gated trees were balanced against the free tree only coarsely. At the
  tree, AES round unit 3 arrived 40 ps before the free flops and the
  keystream buffer 20 ps after them.
- Inside the free tree, leaves hung one level higher than their neighbours
  (a leaf net of one flop and 124 um at depth 7) and the rxdma stage flops,
  whose leaf buffers are pushed out of the band's regions, arrived 60 ps
  apart.

What changed
------------

- Leaves are clustered at 16 sinks within 20 um, with level balancing
  (flow/config.mk, CTS_ARGS). The tree has 813 clock nets against 1,202.
- Each leaf buffer moves to the median of its sinks and the dummy loads go
  (flow/post_cts.tcl).
- Each leaf driver steps along a ladder of buffers from BUFx16f (SLVT) to
  BUFx4 (RVT) towards the median leaf arrival, within 65 ps of clock-pin slew
  at SS (flow/clock_balance.tcl).

.. list-table:: Trial trees, core_clk skew over flops and SRAM pins (ps, placement estimate)
   :header-rows: 1

   * - Tree
     - SS
     - FF
   * - Run 9's tree (old placement)
     - 101.8
     - 68.9
   * - Stock clustering, leaf buffers moved
     - 126.6
     - 77.9
   * - Stock clustering, level balancing
     - 129.8
     - 86.2
   * - 16 sinks within 20 um, level balancing
     - 124.5
     - 88.2
   * - the same, leaf buffers moved
     - 125.2
     - 82.5
   * - the same, leaf drivers tuned
     - 102.6
     - 71.6
   * - the same, the level above the leaves tuned as well
     - 148.3
     - 89.3
   * - leaf drivers tuned, nets into registers and buffers left out
     - 131.4
     - 83.4
   * - leaf drivers tuned on every net into registers (committed)
     - 104.0
     - 70.9

Run 9's sign-off figure was 64 ps over its own placement estimate, most of it
on the long leaf wires. The committed tree still misses 80 ps at SS on the
estimate. The spread that is left lies in the upper levels: the earliest
leaves are in the record queue and the latest are SRAM pins and the rxdma
stage flops.

.. list-table:: Arrival by sink group (ps, placement estimate)
   :header-rows: 1

   * - Group
     - Sinks
     - Run 9 SS
     - Run 12 SS
     - Run 9 FF
     - Run 12 FF
   * - free
     - 3,019
     - 293 to 346
     - 301 to 374
     - 180 to 222
     - 182 to 233
   * - SRAM clock pins
     - 19
     - 318 to 359
     - 330 to 397
     - 195 to 230
     - 195 to 241
   * - AES round units (4 gates)
     - 1,496
     - 268 to 357
     - 312 to 385
     - 165 to 229
     - 186 to 238
   * - keystream buffer (8 gates)
     - 1,040
     - 302 to 369
     - 326 to 375
     - 185 to 234
     - 197 to 236
   * - GHASH (6 gates)
     - 1,169
     - 294 to 350
     - 305 to 353
     - 176 to 217
     - 184 to 217
   * - frame_merge entries (2 gates)
     - 264
     - 321 to 354
     - 323 to 355
     - 194 to 220
     - 192 to 220
   * - record queue (2 gates)
     - 594
     - 299 to 330
     - 293 to 396
     - 181 to 206
     - 170 to 223
   * - FIFO skid (2 gates)
     - 130
     - 312 to 315
     - 348 to 352
     - 191 to 193
     - 210 to 212


Trunk guides
------------

The global router keeps its clock layer range only for nets that it counts
as non-leaf, and it counts a net as a leaf as soon as one load is a register
clock pin. A clock gate's clock pin is one, so every net into a gate was
routed as a signal, and where the range did apply it was a cost, not a
bound. That is why runs 9 to 11 left 515 to 520 of 572 trunk nets off M6 and
M7.

flow/post_global_route.tcl now rewrites the guides of every non-leaf core_clk
net after the stage's repairs: a run on M2 or M4 moves to M6, a run on M3 or
M5 to M7, and each pin keeps a via stack in its own routing cell. The global
route itself had no overflow::

    post_global_route: 485 guides of 209 trunk nets moved to M6 and M7, 0 trunk guides left below M6 beyond one routing cell

Detailed routing of the trial (6 threads) started from 18,095 violations
after its first pass, against 18,555 in run 9.

Rule 2 is now defined in doc/plan.rst with numbers. A non-leaf net drives a
buffer, inverter or clock gate whose output is loaded (a dummy load is not
one), and pin access is the via stack above a pin and the M1 to M5 wire
within 2.0 um of it along the wire. On run 11's routed block the check read
515 of 572 nets with the old trace, 149 of 206 once dummy loads no longer
made a leaf net non-leaf, and 68 of 206 with pin access measured along the
wire. The trunk was still routed by the router's preference there.

Not checked here
----------------

The trial trees were judged on placement parasitics only. Extracted skew,
clock-pin slew and port-register skew come from the clean run.
