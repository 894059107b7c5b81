fc_tx_crypt integration notes
=============================

fc_tx_crypt is the transmit frame builder of one 32GFC port, with AES-256-GCM,
the FC CRC and a 768-word frame FIFO. The quad-port controller holds four
copies, each beside the receive path of its own port, and that port's 256-bit
receive DMA bus passes through the block from south to north. Each copy is a
hard block with its own clock trees, power grid and scan chains. The ports and
their behaviour are specified in the interface document.

Release 1.2, signed off, is a functional ECO on release 1.1's
block: an exhausted association now stays exhausted through a core reset
(interface document, association state). The patch adds and removes gates
inside the block only. The abstract (views/fc_tx_crypt.lef), the pins, the
outline, the supplies and the clock tree are release 1.1's, so the top level
takes the new timing models (views/fc_tx_crypt_ss.lib and
views/fc_tx_crypt_ff.lib) and nothing else. views/ holds release 1.2's
views; the abstract there is byte-equal to release 1.1's. The figures below
are release 1.1's unless a row names another run; release 1.2's that moved
are in the README's table, equal in runs 26 and 27, and traced in
runs/run_26_release_1_2.rst. Release 1.2 is run 27's block: one clean
`make signoff` of its release commit 81fa943 gave SIGNOFF PASS (29 passed)
with every own check passing, and the release run gave SIGNOFF PASS (30
passed, record 17 of 17 figures), with setup +17.7 ps, hold +8.1 ps and
116.1 mW (runs/release_1_2.rst).

Outline
-------

.. list-table:: Block
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline (um)
     - 265.248 x 166.320
   * - Origin
     - lower-left corner at (0, 0), LEF class BLOCK
   * - Core
     - 1.080 um inside the outline on every side
   * - Routing inside
     - M1 to M7 for signals, M8 and M9 for the supplies only
   * - Orientation as built
     - R0, long edges north and south

The outline is locked. The block is placed in R0, and it may also stand in MX,
MY or R180, since every macro and strap inside stays legal when the block is
flipped. MY swaps the west and east pin edges and MX swaps north and south,
which turns the rxdma bus around. Under MY or R180 the reserved M7 tracks sit
at 0.016 um plus a multiple of 0.320 um from the placed west edge, so the x of
the placement must put them on the chip's reserved tracks. Turns by 90 degrees
are not allowed, since the M7 tracks and the pins must keep their routing
directions.

Nothing of the chip may be placed or routed over the block on M1 to M7,
except on the reserved M7 tracks. The abstract obstructs those layers over the
whole outline and leaves the pins at the edges.

Pins
----

Host descriptors and payload enter on the west edge and frames leave on the
east edge, beside the FIFO. The north edge holds the rxdma outputs in the bus
band, and west of it AHB, scan, the test pins, the two clocks and the two
resets. The south edge holds only the rxdma inputs. West and east pins are on
M4, north and south pins on M5, all on routing tracks.

Positions are pin centres along the edge, x on the north and south edges and
y on the west and east edges, from the block's origin. A row such as
desc_data[0:63] runs from bit 0 at the first position to bit 63 at the last
in equal steps, and a negative step runs south.

.. The tables from here to the end marker are written by scripts/pin_table.py
   from the committed abstract (make pin-table). Edit the script, not the tables.

.. generated pin tables: scripts/pin_table.py, make pin-table

Every signal pin is a rectangle 0.024 um wide along the edge and 0.096 um deep,
flush with the edge.

North edge, 385 pins.

.. list-table:: North edge
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Layer
     - First x (um)
     - Last x (um)
     - Step (um)
   * - ahb_haddr[0:15]
     - M5
     - 73.596
     - 76.476
     - 0.192
   * - ahb_hrdata[0:31]
     - M5
     - 76.668
     - 82.620
     - 0.192
   * - ahb_hready
     - M5
     - 82.812
     - 82.812
     -
   * - ahb_hreadyout
     - M5
     - 83.004
     - 83.004
     -
   * - ahb_hresp
     - M5
     - 83.196
     - 83.196
     -
   * - ahb_hsel
     - M5
     - 83.388
     - 83.388
     -
   * - ahb_hsize[0:2]
     - M5
     - 83.580
     - 83.964
     - 0.192
   * - ahb_htrans[0:1]
     - M5
     - 84.156
     - 84.348
     - 0.192
   * - ahb_hwdata[0:31]
     - M5
     - 84.540
     - 90.492
     - 0.192
   * - ahb_hwrite
     - M5
     - 90.684
     - 90.684
     -
   * - hclk
     - M5
     - 90.876
     - 90.876
     -
   * - hresetn
     - M5
     - 91.068
     - 91.068
     -
   * - test_mode
     - M5
     - 91.260
     - 91.260
     -
   * - scan_en
     - M5
     - 91.452
     - 91.452
     -
   * - scan_in[15]
     - M5
     - 91.644
     - 91.644
     -
   * - scan_out[15]
     - M5
     - 91.836
     - 91.836
     -
   * - scan_in[0:14]
     - M5
     - 92.028
     - 97.404
     - 0.384
   * - scan_out[0:14]
     - M5
     - 92.220
     - 97.596
     - 0.384
   * - core_rst_n
     - M5
     - 97.788
     - 97.788
     -
   * - core_clk
     - M5
     - 97.980
     - 97.980
     -
   * - rxdma_out_data[0:255]
     - M5
     - 100.236
     - 124.716
     - 0.096
   * - rxdma_out_valid
     - M5
     - 124.812
     - 124.812
     -

South edge, 257 pins.

.. list-table:: South edge
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Layer
     - First x (um)
     - Last x (um)
     - Step (um)
   * - rxdma_in_data[0:255]
     - M5
     - 100.236
     - 124.716
     - 0.096
   * - rxdma_in_valid
     - M5
     - 124.812
     - 124.812
     -

West edge, 141 pins.

.. list-table:: West edge
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Layer
     - First y (um)
     - Last y (um)
     - Step (um)
   * - desc_data[0:63]
     - M4
     - 48.588
     - 36.492
     - -0.192
   * - desc_ready
     - M4
     - 36.300
     - 36.300
     -
   * - desc_valid
     - M4
     - 36.108
     - 36.108
     -
   * - pay_tdata[0:63]
     - M4
     - 35.916
     - 23.820
     - -0.192
   * - pay_tkeep[0:7]
     - M4
     - 23.628
     - 22.284
     - -0.192
   * - pay_tlast
     - M4
     - 22.092
     - 22.092
     -
   * - pay_tready
     - M4
     - 21.900
     - 21.900
     -
   * - pay_tvalid
     - M4
     - 21.708
     - 21.708
     -

East edge, 67 pins.

.. list-table:: East edge
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Layer
     - First y (um)
     - Last y (um)
     - Step (um)
   * - frm_data[0:63]
     - M4
     - 89.484
     - 77.388
     - -0.192
   * - frm_last
     - M4
     - 77.196
     - 77.196
     -
   * - frm_ready
     - M4
     - 77.004
     - 77.004
     -
   * - frm_valid
     - M4
     - 76.812
     - 76.812
     -

.. end of generated pin tables

Supplies
--------

VDD and VSS are the block's only supplies. Their pins are the M9 straps,
vertical, and the M8 straps, horizontal, over the whole core. M8 and M9 carry
nothing else. Inside, M1 and M2 rails feed the rows, M5 and M6 straps lie at a
5.4 um pitch, and narrow M7 straps sit on the second and third track of every
fourth group of five, clear of the reserved one. The SRAMs take their
supplies from M4 bars, reached by M5 pairs every 1.08 um above them. The chip grid connects to the
M9 straps or the M8 straps. The table gives strap centres in x on M9 and in y
on M8.

.. The supply table is written by scripts/pin_table.py (make pin-table).

.. generated supply table: scripts/pin_table.py, make pin-table

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 12 12 18 24 22

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - First centre (um)
     - Pitch (um)
   * - VDD
     - M9
     - 24
     - 1.600
     - 6.680
     - 10.800
   * - VDD
     - M8
     - 15
     - 1.600
     - 7.880
     - 10.800
   * - VSS
     - M9
     - 25
     - 1.600
     - 3.080
     - 10.800
   * - VSS
     - M8
     - 15
     - 1.600
     - 4.280
     - 10.800

.. end of generated supply table

Static IR drop inside the block must stay within 2% of the supply on each
rail, taken from the M9 pins, with 3 mW for each 256x128 SRAM and 2 mW for
each other SRAM.

- Measured static IR drop, run 22: 0.83% on VDD and 1.25% on VSS (8.7 mV),
  within the 2% limit (release 1.0, run 19: 0.85% and 1.25%). The chip's own
  budget adds to it.
- Power in the sustained workload at TT, run 22: 116.1 mW (run 19: 116.2 mW).
  The SRAM part of it (85.0 mW) is what their typical views and the stated
  3 mW and 2 mW give, so the figure is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Entry and load
   * - core_clk
     - 1.0 ns
     - 30 ps, 8 ps
     - north edge, just west of the bus band. Buffered to a root at the die
       centre. Drives the datapath, the SRAMs and rxdma_pipe.
   * - hclk
     - 4.0 ns
     - 120 ps, 8 ps
     - north edge, among the AHB pins. Drives the AHB slave and its side of
       the command bridge in the north-west.

The clocks are asynchronous to each other, and the block handles every
crossing itself. The block's constraints put a BUFx4_ASAP7_75t_L in front of
every input, the clock pins included, so the chip should drive each clock pin
at least as hard. In shift mode both clocks run at 10 ns from the same pins.

Insertion delay is from the clock pin to the clock pins of the registers and
SRAMs, from the final block of run 22 with sign-off's extracted wires. The
core_clk figures are scripts/check_skew.tcl's (rising edge, flops and SRAM
pins, clock gates left out). The hclk figures come from the timing-model
session, with the functional constraints and their 5% OCV. The committed
timing models are run 22's. The core_clk skew meets the block's 80 ps target
at both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Insertion delay, min (ps)
     - Insertion delay, max (ps)
     - Skew (ps)
   * - core_clk
     - SS
     - 274.1
     - 343.0
     - 68.9
   * - core_clk
     - FF
     - 170.4
     - 219.2
     - 48.9
   * - hclk
     - SS
     - 160.3
     - 218.7
     - 58.4
   * - hclk
     - FF
     - 95.8
     - 137.2
     - 41.4

Resets
------

core_rst_n and hresetn are asynchronous and active low. Each is synchronized
by two flops of its own clock inside the block, so the chip may drive them
from any source, and acts as a synchronous reset two or three edges of that
clock after the pin. Neither is synchronized into the other domain. A reset
acts only while its clock runs, so the ports are not forced while a clock is
stopped. Each must stay low for at least 16 core_clk cycles and 4 hclk
cycles with both clocks running. The block bounds the wire from each reset pin
to its first synchronizer stage to one core period, and the timing models show
that bound as a setup arc against the pin's clock. The chip meets it with an
ordinary wire and need not time the reset edge against the clock.

rxdma_* has no reset and runs on through a core reset.

Port budgets
------------

The block is signed off with the budgets below. An input budget is the part of
the period the chip may use before the pin, and an output budget the part it
may use after it, both counted from the clock edge at the block's registers
(the register nearest the mean insertion delay). Hold was checked with a
minimum delay of 0 on every port, counted the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - desc_*, pay_*
     - core_clk
     - 400
     - 400
   * - frm_ready, frm_*
     - core_clk
     - 500
     - 500
   * - rxdma_in_*, rxdma_out_*
     - core_clk
     - 450
     - 450
   * - ahb_*
     - hclk
     - 2,000
     - 2,000
   * - scan_in[0:14], scan_out[0:14]
     - core_clk
     - 400
     - 400
   * - scan_in[15], scan_out[15]
     - hclk
     - 2,000
     - 2,000

Every output is signed off into 10 fF. The clock-to-output arcs of the timing
models give the delay at other loads. scan_en and test_mode are held at 0 in
the functional mode and carry no arc.

Reserved M7 tracks
------------------

Every fifth M7 track, counted from the first at the west edge, is kept empty
across the whole block for chip-level nets from the PCIe side. The block's
routing and power grid leave these tracks alone, and the abstract leaves a slot
open on each, the full height of the block, wide enough for one minimum wire
with its spacing on both sides.

.. list-table:: Reserved M7 tracks
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - M7 track offset (um)
     - 0.016 from the west edge
   * - M7 track pitch (um)
     - 0.064
   * - M7 tracks
     - 4145, numbered from 0 at the west edge
   * - Reserved
     - every 5th track, starting at track 4 (k mod 5 = 4)
   * - Reserved tracks
     - 829, at x = 0.272 + 0.320 j
   * - Wire width (um)
     - 0.032
   * - Open slot (um)
     - 0.096, centred on the track

The M7 obstructions between the slots are written with a design rule width of
one wire. Without it a router takes them as wide metal, which needs 0.072 um
of spacing, and no wire would fit in a slot. A chip net on a reserved track
runs beside the block's own M7 wires at minimum spacing, and its coupling to
them is not in the block's parasitics.

rxdma pass-through
------------------

rxdma_in_data and rxdma_in_valid reach rxdma_out_data and rxdma_out_valid
through two register stages on core_clk, so the outputs follow the inputs by
exactly two core cycles. The stages have no reset. Bit i enters on the south
edge and leaves on the north edge at the same x, in the band from x = 100 um to
125 um, and the bus runs straight across the block on M5 and M7. The first
stage sits at the south end of the band and the second at the north end.

Timing models
-------------

The timing models are written from the final block with its extracted wires,
propagated clocks and the functional constraints, one corner a session.

- They hold setup and hold arcs from every timed input to core_clk or hclk,
  clock-to-output arcs with load tables, and the insertion delay of each clock.
- They are valid for the functional mode at SS (0.63 V, 100 C) and FF (0.77 V,
  0 C) only. Shift mode has no model. The chip times it with the netlist, the
  parasitics and the shift constraints.
- Setup and hold arcs assume the BUFx4_ASAP7_75t_L drive of the block's
  constraints on the data inputs.
- The cell area is the outline's.
- The SRAMs have a typical view only, which both corners read. Every figure
  that rests on an SRAM path is an estimate.
- The extraction rules have one process corner, so one parasitics file serves
  both corners.

Views
-----

``make views`` writes every view from the final database under the build
folder, in views/. Only the abstract and the two timing models are committed,
in views/ of the repository, and ``make views-commit`` copies them there. Each
committed file names its target in a comment on its first line, and a fresh
build must match it, with timing figures within 1%.

.. list-table::
   :header-rows: 1
   :widths: 32 40 14 14

   * - File
     - Content
     - Target
     - Committed
   * - fc_tx_crypt.lef
     - abstract
     - views
     - yes
   * - fc_tx_crypt_ss.lib, fc_tx_crypt_ff.lib
     - timing models, functional mode
     - views
     - yes
   * - fc_tx_crypt.v
     - final netlist without fill, decap and tap cells
     - views
     - no
   * - fc_tx_crypt_pg.v
     - final netlist with supply pins and every cell
     - views
     - no
   * - fc_tx_crypt.spef
     - extracted parasitics, SS and FF
     - views
     - no
   * - fc_tx_crypt_func.sdc, fc_tx_crypt_shift.sdc
     - constraints by mode, in ps
     - views
     - no

The constraints files hold the block's own constraints as resolved on the
final block. They name internal pins (the synchronizer stages and the
reference registers of the port budgets), so they are read with the block's
netlist, not with the timing models.

``make check-integration`` holds the committed abstract and timing models to
these notes, and ``make check-integration-bad`` shows that it fails on a moved
pin and on a blocked reserved track.

Open at hand-off
----------------

Release 1.2 (and release 1.1 before it) is signed off by the sign-off
command and meets the three manufacturability rules, but some figures rest on models that are not final
and part of the die was not judged by the DRC deck. The chip owner should
read this section before accepting the block.

**Core clock layers.** Rule 2 holds on release 1.1's block by construction:
the trunk stage of the flow routes the 354 non-leaf core_clk nets on M6 and
M7 before every other signal net and holds them as fixed wires through every
later route (run 22: 0 of 354 nets beyond pin access). Release 1.0's block
missed it on 68 of the 354 nets; that block is superseded.

**SRAM views.** The three SRAM macros have typical views only, which both
corners read. Every timing figure of a path through an SRAM, the SRAMs' part
of power and the IR drop that follows from it are estimates. The block's
worst hold path in run 22 (+7.2 ps at FF) ended at an address pin of u_key3,
so that figure is an estimate too; in release 1.2 that path carries a hold
buffer of the patch, and the worst (+8.1 ps at FF) is a scan input.

**DRC coverage.** The kit has no sign-off deck, and the sign-off's drc check
runs the flow's KLayout deck on a draw of 92 of the die's 459 windows of
10 um, weighted towards signal wire. On release 1.1's block that draw and the
draws of seeds 1 and 2 judged about 175 windows with 0 markers beyond the
rules that stock blocks break (runs/release_1_1.rst). On release 1.2's block
the default draw (run 27) and seeds 1 to 20 (on run 25's block, whose
sign-off figures run 27's equal) judged 276 of the 459 with 0 markers, and
109 of the 138 that hold the patch (runs/run_26_release_1_2.rst). The
windows not judged lie over the SRAMs, in the
rxdma band between its stages, in the channels between the key RAMs and in
the empty north-east corner (runs/release_1_0.rst has the map of release
1.0's draws). They are left to the chip's own DRC of the block's GDS.

**ECO round.** The flow's ECO round on the routed block routed clean at its
first attempt in run 22; the retry after a DRT-1231 stop, which every block
of runs 15 to 19 needed, stays in the flow as a guard and prints when it is
used.
