# fc_tx_crypt

fc_tx_crypt is the transmit frame builder of one 32GFC Fibre Channel port with
in-flight AES-256-GCM. It takes 64-bit host descriptors and a 64-bit AXI4-Stream
of payload, cuts each exchange into frames of up to 2,112 payload bytes, writes
the FC header, the ESP header and the IV, encrypts and authenticates the payload
with AES-256-GCM, closes the frame with the FC CRC-32 and releases only whole
frames to the link. A 32-bit AHB-Lite port loads keys, key powers, association
states and exchange contexts. The chip's 256-bit receive DMA bus passes through
two register stages. The block is one flat level on ASAP7 at 1.0 GHz, with 13
SRAM macros and about 60,700 placed standard cells (60,661 in run 27).

![Routed block, run 22: M2 (grey) to M7 (violet) drawn from the bottom up, with the supply straps over them; the rxdma bus crosses the middle band from south to north, the SRAMs are the open rectangles](runs/routed.png)

The picture is the final GDS of run 22, drawn by scripts/gds_image.py (the
command of `make layout-picture`).

## Status

Release 1.2 is the signed-off block: release 1.1's layout with a functional
ECO, so that an exhausted association stays exhausted through a core reset
(section "Release 1.2"). Run 27 built it by one `make signoff THREADS=8
FLOW_THREADS=8` on a fresh clone of 81fa943 with an empty build folder,
which rebuilt release 1.1 from its release commit, patched it, wrote the
views and signed off, with every own check passing
(runs/run_27_clean_release_1_2.rst):

    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, antenna, levels, faults, record
    make signoff: 0 failed

The release run on that block gave SIGNOFF PASS, 30 passed; not applicable: lock,
antenna, levels, faults (runs/release_1_2.rst). The
table below gives release 1.2's figures beside release 1.1's. Release 1.1 is
kept below as superseded history.

Release 1.1 is the block of run 22, signed off with all three
manufacturability rules met. Run 22 is `make signoff THREADS=8
FLOW_THREADS=8` on a clean clone with an empty build folder, in three steps
of one checkout (runs/run_22_trunk_release.rst): from f6871f5 up to the ECO
round, whose trunk comparison stopped the flow; at 5928836, which fixes the
round, the round again, the final stage and a sign-off that failed only on
rebuilt, since views/ still held release 1.0's timing models; and at 07f2225,
with the timing models of that block committed, `make signoff` again on the
same block:

    SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make signoff: 0 failed

Run 23 is one `make signoff THREADS=8 FLOW_THREADS=8` from synthesis to the
own checks on another clean clone with an empty build folder (11,185 s,
beside run 22's later steps): it started at 5928836, and its checkout moved
to 07f2225 during the trunk stage, which adds only the timing models to
views/. It gave the same verdict and `make signoff: 0 failed`, a final
database byte-equal to run 22's, the same views and the same recorded
figures.

Every own check passes (utilization, core-clock skew, the three rules, the
SLVT share, four-state, scan shift, the integration check and every
bad-input case), and signoff/pending is empty. Figures that rest on the SRAM
views are estimates, since those views are typical only.

RTL freeze came with run 9 at 9cce983. One change followed, with its reason
from a report: the rtl check of run 9 found 35 registers without a partner,
because synthesis ties reset-less flops that always load 1 to a constant, so
ccfafcf stores no such bits. Release 1.2 makes the one functional change
after the freeze, for design review row 5 (section "Release 1.2"). The
outline is a die of 265.248 x 166.320 um
(44,116 um2) around a core of 263.088 x 164.160 um, locked in
signoff/fc_tx_crypt.limits.toml and typed into flow/config.mk.

| Target | Limit | Release 1.2, run 27 | Release 1.1, run 22 | Source |
|---|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | 544 | bench |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | 12 | bench |
| Setup slack, extracted, 5% OCV, func at SS | 0 ps | +17.7 ps (rxdma_in_data[9] into stage 1) | +16.8 ps (the same path) | slack |
| Hold slack, func and shift | 0 ps | +8.1 ps at FF, +10.9 ps at SS | +7.2 ps at FF, +13.1 ps at SS | slack |
| Port-register skew (sign-off) | 50 ps | 33.3 ps SS, 23.7 ps TT, 21.9 ps FF | 33.2 ps SS, 23.7 ps TT, 21.9 ps FF | clocks |
| Clock-pin slew at TT (sign-off) | 60 ps | 47.2 ps, 0 of 8,013 pins over | 47.2 ps | clocks |
| Slew at SS (sign-off) | 320 ps | 306.0 ps, 0 pins over (a bus pin of stage 2) | 306.0 ps | electrical |
| DRC (the kit's deck, sampled windows) | clean | 0 judged markers | 0 judged markers | drc |
| Core-clock skew over flops and macro pins | 80 ps | 69.5 ps SS (sign-off's clock_skew; 69.1 ps by check_skew), 48.9 ps FF (check_skew) | 69.5 ps SS (68.9 ps by check_skew), 48.9 ps FF | clocks; scripts/check_skew.tcl |
| Static IR drop | 2% per rail | 0.83% VDD, 1.25% VSS (8.7 mV) | 0.83% VDD, 1.25% VSS | ir |
| Power, sustained workload at TT | none | 116.1 mW | 116.1 mW | power |
| Every fifth M7 track empty | 0 violations | 0 (829 tracks) | 0 (829 tracks) | scripts/check_rules.tcl |
| Clock non-leaf nets on M6 and M7 | 0 violations | 0 of 354 nets | 0 of 354 nets | scripts/check_rules.tcl |
| One site of padding beside cells of five or more signal pins | 0 violations | 0 of 12,884 cells | 0 of 12,855 cells | scripts/check_rules.tcl |
| Utilization at synthesis / final | 46% / *own* at most 70% | 45.7% / 47.7% | 45.7% / 47.6% | scripts/check_utilization.tcl |
| SLVT share of standard cells | 25% | 1.08% | 0.76% | scripts/check_vt.tcl |
| Die area | 44,110 to 44,122 um2 | 44,116 um2 | 44,116 um2 | goals |
| Routing, LVS (metal traced to pins), equivalence, rtl, gate-level bench, crossings, parasitics, frozen | clean | pass | pass (frozen not applicable) | sign-off |
| Mutants, coverage | 85% of all, 70% of control; 90% lines and branches | pass (28 of 30, 93.3%; 20 of 20; 99.4% lines, 98.3% branches) | pass (the same counts) | mutants, coverage |

Limits marked *own* are the project's and not the specification's. Run 27's
figures equal run 26's, whose record traces each against release 1.1 to its
path or net (runs/run_26_release_1_2.rst). Release 1.1, beside release 1.0 (run
19): setup gained 7.0 ps, hold 0.4 ps at both corners,
port-register skew 4.8 and 8.1 ps at TT and FF and core-clock skew 7.2 ps at
FF; port-register skew at SS lost 2.3 ps, slew at SS 3.1 ps and core-clock
skew at SS 0.4 ps, each within its limit. runs/run_22_trunk_release.rst
explains each change from its path.

## Release 1.2

Release 1.2 is the block of run 27 (runs/run_27_clean_release_1_2.rst),
signed off. Its release commit is 81fa943: one `make signoff THREADS=8
FLOW_THREADS=8` on a fresh clone of it with an empty build folder rebuilt
release 1.1's block, made the patch, wrote the views and signed off
(SIGNOFF PASS, 29 passed; make signoff: 0 failed). `signoff run
signoff/fc_tx_crypt.toml --release` then ran on that block in the same
clone, moved to 89b16b8, which adds only documents and runs/signoff.csv as
that `make signoff` recorded it, and gave:

    SIGNOFF PASS fc_tx_crypt: 30 passed; not applicable: lock, antenna, levels, faults

record passed all 17 figures against runs/signoff.csv (runs/release_1_2.rst).

What changed, and why. Release 1.2 changes the function once after the RTL
freeze, for design review row 5: an exhausted association now stays
exhausted through a core reset. Up to release 1.1 a core reset cleared the
exhausted flag, so an enable without a counter write restarted the ESP
sequence number at 0 under the same key, which IP Encapsulating Security
Payload (RFC 4303), section 3.3.3, forbids. frame_builder now keeps an
exhausted bit in bit 136 of the association state, which the reset does not
clear; a frame start that reads it is dropped and counted and sets the flag
again, and only a counter write clears it (interface document, association
state). The reference model, the rmw_pipeline model (now with core reset,
and a variant with release 1.1's rule that must fail) and
+test=exhaust_reset state and test the rule; the test fails on release
1.1's RTL (runs/exhaust_reset_release_1_1.txt).

The layout is release 1.1's block with a patch, built by `make signoff` in
scripted stages (doc/plan.rst, "Functional ECO"): release 1.1's block is
rebuilt from its release commit in build/start; the new RTL is synthesized;
the 299 changed endpoints' cones (all in frame_builder) are copied in, with
the gates left dead removed; the new cells are placed with every start cell
locked; only the nets whose pins changed are routed again, with the clock
trunk held and compared; setup, hold and slew are repaired on the touched
paths in up to three rounds; and the flow's last stage fills the block and
streams the GDS. Sign-off judges the result with [frozen] against the start
(ports, pins, pin order, outline, clock tree and placement kept): 914 cells
added, 773 removed (each listed under except), 10 resized in place, none
moved, 2,641 nets rerouted. equiv proves the layout against the patched
synthesized netlist (release 1.1's synthesis with the same edits), and rtl
proves it against the new RTL. The abstract LEF is byte-equal to release
1.1's; the top level takes the new timing models in views/ and nothing else
(doc/integration.rst).

The patch's stages took 69 minutes in run 27, against 2 h 12 min for
release 1.1's whole flow rebuilt as the start
(runs/run_27_clean_release_1_2.rst lists each stage).

![The patch on release 1.1's floorplan: new cells red, start cells sized in place orange, removed cells grey, rerouted wires blue](runs/patch.png)

Margins against release 1.1, each traced to its path or net in
runs/run_26_release_1_2.rst: setup +17.7 ps (+16.8), on the same path, whose
port reference register moved 0.9 ps; hold +8.1 ps at FF (+7.2), since the
patch's first timing round put a hold buffer on release 1.1's worst hold
path; slew 306.0 ps at SS (the same pin); port-register skew 33.3 ps at SS
(33.2); core-clock skew 69.5 ps at SS in both; IR drop 0.83% VDD and 1.25%
VSS in both; power 116.1 mW in both; wire 635,146 um (630,347). Given away
to the patch and not recovered: pay_tready's output setup at SS fell from
+123.4 to +19.2 ps (still above the block's worst setup), since the timing
round buffered the core-reset nets that the copied cones share in series
with their old loads.

DRC: the default draw passed on run 27's block, in its `make signoff` and
in the release run. Seeds 1 to 20 were drawn on run 25's block, whose
sign-off figures run 27's equal, and were not repeated on run 27's GDS. They
judged 276 of the die's 459 grid cells and 109 of the 138 that hold the
patch's cells and rerouted wires (scripts/drc_windows.py --need
runs/patch_windows.txt). The 29 not judged lie over and beside the state RAM
(columns 4 to 6, rows 12 to 15) and the GHASH power RAM (column 13), and
round columns 11 to 17; the draw rarely goes there (3 of the 44 grid cells
wholly over a RAM in 13 draws), and the last eight draws added 1 to 3 cells
each. Not every window that holds the patch has been judged.

Weaknesses of the rule and its tests, found by the bench, the models and by
reasoning, left as they are:

- After a core reset an exhausted association looks healthy until its first
  frame start: the enable is accepted and STATUS_READ shows it not exhausted.
  Only STATE_READ bit 136 shows it beforehand.
- Any counter write clears the bit, also one that writes back the same or a
  lower counter under the same key; moving the counter forward and rekeying
  stay software rules.
- In a state never written since power-up bit 136 is undefined, so frames of
  an association enabled before its first counter write are dropped or sent
  depending on the RAM's power-up contents.
- One dropped-frame count serves every cause of a drop.
- The state RAM's enables are not held off by scan_en, so after a scan test
  the states, bit 136 among them, must be written again.
- The bench checks bit 136 only when the counter read back equals its model's.
  The mutant draw placed no mutant in the new logic; ten hand-made mutants of
  it were all caught by +test=exhaust_reset, outside the sign-off's check.

## Release 1.1 (superseded by release 1.2)

Release 1.1 is the block of run 22. Its release commit is 07f2225: a
`make signoff` of it on run 22's build gave SIGNOFF PASS, and its flow
inputs are those of 5928836, from which run 22's ECO round, final stage and
views come (the stages before the round are those of f6871f5, which equal
5928836's). The commits after 07f2225 change records, documents, pictures
and scripts/worst_paths.py, which only writes a record. `signoff run
signoff/fc_tx_crypt.toml --release` on run 22's block (a clean checkout of
a1575ac beside run 22's build folder) gave:

    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

record passed 17 of 17 figures against runs/signoff.csv. lock was not
applicable there, since that checkout has no locked limits beside it, and
`signoff lock` passed in the project's own checkout.

runs/release_1_1.rst has the check list. The views in views/ are the ones
run 22 wrote (rebuilt passes; the abstract is byte-equal to release 1.0's,
so the pin tables are unchanged), and doc/integration.rst gives the pin
table, the supplies, the clocks and the figures that the top level must
allow for. Its last section lists what is open at hand-off.

What changed against release 1.0:

- Rule 2 is met: the trunk stage (flow/trunk.sh, doc/plan.rst "Trunk
  route") routes the 354 non-leaf core_clk nets on M6 and M7 before the
  other signal nets, with M2 to M5 obstructed outside small pin windows, and
  holds them as FIXED wires through the main route and the ECO round; a
  scripted comparison after each route finds them byte-identical. Release
  1.0 had 68 of the 354 nets off M6 and M7 beyond pin access.
- The ECO round makes its swaps between flavours of one cell before its
  incremental global route, which otherwise drops the wires of every net of
  a swapped cell (run 22's first round lost 36 trunk wires that way), and a
  round that is redone starts from the routed block.
- The ECO round clears, before its route, the wires of a net that the main
  route left cut on its own pin at a worker boundary, the cause of the
  DRT-1231 stop of runs 15 to 19; in run 22 there was no such net, and the
  round routed clean at its first attempt. The retry stays as a guard.
- check_rules.tcl joins a via that lands inside a segment to it (on run 19's
  block 61 of 354 nets instead of 68).
- The block's routing changed round the trunk, so the timing models and
  every figure above are run 22's.

![Floorplan of release 1.1 (run 22's final database, scripts/floorplan_image.py): macros by instance name, the rxdma band with its two stage regions, cells coloured by unit, pins by edge](runs/floorplan.png)

![core_clk trunk of release 1.1 (scripts/trunk_image.py, with the segments of check_rules.tcl): wires by layer over the M6 supply straps; no segment of rule 2 to box](runs/clock_trunk.png)

Release 1.1 supersedes release 1.0, the block of run 19 (release commit
d030475, runs/release_1_0.rst), which missed rule 2; and that superseded the
candidate of run 13, which was handed off not signed off.

## Closed and open

Closed: release 1.2 meets every target of the specification and every own
check, from the sign-off command (SIGNOFF PASS in run 27's single clean
`make signoff` and in the release run) and the own checks in that `make
signoff`. Release 1.1 did so before it (runs 22 and 23 and its release run).

Not covered: the sign-off's drc check judges a weighted draw of 92 of the
die's 459 windows. On the patched block (seeds 1 to 20 on run 25's, the
default draw on run 27's) they judged 276 grid cells with 0 markers, 109 of the 138 that hold the patch
(section "Release 1.2"); the rest, mostly over the RAMs and where there is
little signal wire, is left to the chip's own DRC of the block's GDS.

Seen and left as they are:

- The stage-1 leaves still hang on a mid-die level-4 buffer; the round's swaps
  compensate on the built tree rather than moving that buffer.
- The 16 um channels between u_key0 and u_key1 and between u_key2 and u_key3
  hold no rows, since with the 2 um macro halos they are under the 14 um
  shortest row piece (runs/floorplan.png); the round-unit logic stands beside
  the pairs.
- The ECO round's port-register step only moves late registers; at SS the
  early side sets the figure (AES round unit 3's load flop, 33.3 ps of the
  50 ps limit).
- The functional ECO's timing stage buffers a shared net as a whole: where
  the copied cones read a start net, the new loads and the old ones end up
  behind the same repair buffers. pay_tready's output setup at SS lost
  104 ps that way (+123.4 to +19.2 ps); a buffer for the new loads alone
  would have kept the old paths as they were.
- The functional ECO's detailed route rips up neighbours of the patch's nets
  too: five clock nets were rerouted (two hclk gated clocks of u_ahb_slave
  and three core_clk leaves), within the frozen clock tree's cells and
  connections. hclk's port-register skew moved from 14.9 to 17.9 ps of its
  200 ps limit.
- flow/patch.sh itself is not in its stages' keys; the scripts that it runs
  are.

## Using it

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make
model` only) and the DejaVu Sans font (Debian fonts-dejavu-core, for the
hand-off pictures only).

The test command is

    make ci

It runs, side by side, `signoff run --only lock,design,bench,mutants,coverage`
on the RTL, the flow through placement followed by `signoff run --early` on
the placed database and the project's floorplan and placed-design checks, and
the reference model's tests with the four-state and integration checks.
`.ci/run` installs what is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Both Murphi models with rumur (outside CI, about 3 minutes) |
| `make bench`, `make mutants`, `make coverage` | The function checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages, databases under build/flow/ |
| `make place-timing`, `make place-check`, `make check-floorplan` | Placed timing by unit, placed-design checks, floorplan and scan check |
| `make cts`, `make grt`, `make trunk`, `make route` | Clock tree, global routing, the trunk stage (the non-leaf core_clk nets routed alone on M6 and M7 and written in as FIXED wires, flow/trunk.sh) and detailed routing, each route followed by the trunk comparison |
| `make layout-picture` | Picture of the final GDS (scripts/gds_image.py, KLayout) |
| `make floorplan-picture`, `make trunk-picture` | Floorplan picture and core_clk trunk picture of the final database (scripts/floorplan_image.py, scripts/trunk_image.py; the trunk picture marks rule 2's segments from check_rules.tcl with FC_SEGMENTS) |
| `make eco`, `make final` | (full flow) ECO round on the routed block (flow/eco.tcl), then fill, GDS and the final database; a failed round stops the flow, and a round is redone when its inputs change in content |
| `make start` | Release 1.1's block rebuilt from its release commit (07f2225) by its own make, in build/start |
| `make patch` | The new RTL's synthesis and the functional patch on the start, to the final database and GDS (flow/patch.sh, one content-keyed stage each) |
| `make frozen-except`, `make patch-picture` | The start cells that the patch removed, for [frozen] (signoff/fc_tx_crypt.frozen.toml, generated), and the patch on the floorplan |
| `make signoff` | From a clean checkout: the start, the patch to GDS, `signoff run` on every check (recorded in runs/signoff.csv), and the own checks below with their bad inputs (scripts/signoff.sh) |
| `make four-state`, `make scan-shift` | Four-state reset check (Icarus) on the RTL, shift through all 16 chains of the placed netlist |
| `make check-rules`, `make check-skew`, `make check-vt`, `make check-utilization` | The three manufacturability rules, core-clock skew at SS and FF over flops and macro clock pins, SLVT share, and utilization at synthesis and on the final layout |
| `make check-own-tests`, `*-bad` targets | Each own check on its bad input, where it must fail |
| `make views` | Hand-off views from the final database under build/views: netlists with and without supplies, abstract LEF, SS and FF timing models, SPEF, SDC by mode |
| `make views-commit`, `make pin-table` | Copy the LEF and the two timing models into views/, and write the pin tables of doc/integration.rst from the LEF |
| `make check-integration` | The committed LEF and timing models against doc/integration.rst, the RTL ports and the outline |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | Behavioural models of the three SRAM macros |
| tb/ | Self-checking top-level testbench and its AES-256-GCM reference |
| model/ | Python reference model and the Murphi models |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS configuration and the project's hooks |
| scripts/ | CI driver, placed-design and floorplan checks, layout picture |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification (plan.rst), interface, design review, integration notes |
| views/ | Abstract LEF and timing models handed to chip integration, written by `make views` |
| runs/ | Run table and records |
| tests/ | Unit benches of the RTL blocks and the bad-input cases of the own checks |

The block is flat, so no flat-timing script across a hierarchy is needed. The
constraints set no slew limit on clock paths (no `set_max_transition
-clock_path`), so no own clock-pin slew script is needed either; the signoff
command's own clock-slew limit applies.
