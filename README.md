# fc_tx_crypt

fc_tx_crypt is the transmit frame builder of one 32GFC Fibre Channel port with
in-flight AES-256-GCM. It takes 64-bit host descriptors and a 64-bit AXI4-Stream
of payload, cuts each exchange into frames of up to 2,112 payload bytes, writes
the FC header, the ESP header and the IV, encrypts and authenticates the payload
with AES-256-GCM, closes the frame with the FC CRC-32 and releases only whole
frames to the link. A 32-bit AHB-Lite port loads keys, key powers, association
states and exchange contexts. The chip's 256-bit receive DMA bus passes through
two register stages. The block is one flat level on ASAP7 at 1.0 GHz, with 13
SRAM macros and about 56,000 placed cells.

![Routed block, run 19: M2 (grey) to M7 (violet) drawn from the bottom up, with the supply straps over them; the rxdma bus crosses the middle band from south to north, the SRAMs are the open rectangles](runs/routed.png)

The picture is the final GDS of run 19 (clean clone of d030475), drawn by
scripts/gds_image.py (`make layout-picture`); it is byte-equal to run 18's.

## Status

Run 19 is `make signoff THREADS=8 FLOW_THREADS=8` from a clean checkout of
d030475 with an empty build folder, one command from synthesis to the
sign-off and the own checks (13,261 s). Its sign-off verdict:

    SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Of the project's own checks, utilization, core-clock skew (68.5 ps at SS,
56.1 ps at FF), rules 1 and 3 of the manufacturability rules, the SLVT share,
four-state, scan shift, the integration check and every bad-input case pass.
**Rule 2 fails**: 68 of 354 non-leaf core_clk nets leave M6 and M7 beyond pin
access. Three attempts in runs (11, 13 and 17) have missed it; it stays in
signoff/pending with its best figure and what limits it (below and in
runs/run_19_clean_signoff.rst). The block is signed off by the sign-off
command with that one own rule open, and it is release 1.0 (below): the
release run on it gave SIGNOFF PASS with 29 checks passed. Figures that rest on the SRAM views are
estimates, since those views are typical only.

Run 19 repeated run 18's flow and block: the same detailed-route and ECO
figures, views equal to the committed ones (rebuilt passes), runs/signoff.csv
unchanged by its `--record`.

RTL freeze came with run 9 at 9cce983. One change followed, with its reason
from a report: the rtl check of run 9 found 35 registers without a partner,
because synthesis ties reset-less flops that always load 1 to a constant, so
ccfafcf stores no such bits. The outline is a die of 265.248 x 166.320 um
(44,116 um2) around a core of 263.088 x 164.160 um, locked in
signoff/fc_tx_crypt.limits.toml and typed into flow/config.mk.

| Target | Limit | Measured, run 19 (d030475) | Source |
|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | bench, run 19 |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | bench, run 19 |
| Setup slack, extracted, 5% OCV, func at SS | 0 ps | +9.8 ps (rxdma_in_data[9] into stage 1) | slack, run 19 |
| Hold slack, func and shift | 0 ps | +6.8 ps at FF, +12.7 ps at SS | slack, run 19 |
| Port-register skew (sign-off) | 50 ps | 30.9 ps SS, 28.5 ps TT, 30.0 ps FF | clocks, run 19 |
| Clock-pin slew at TT (sign-off) | 60 ps | 47.9 ps, 0 of 8,013 pins over | clocks, run 19 |
| Slew at SS (sign-off) | 320 ps | 302.9 ps, 0 pins over (a bus pin of stage 2) | electrical, run 19 |
| DRC (the kit's deck, sampled windows) | clean | 0 judged markers | drc, run 19 |
| Core-clock skew over flops and macro pins | 80 ps | 68.5 ps SS, 56.1 ps FF (sign-off's SPEF) | scripts/check_skew.tcl, run 19 |
| Static IR drop | 2% per rail | 0.85% VDD, 1.25% VSS (8.7 mV) | ir, run 19 |
| Power, sustained workload at TT | none | 116.2 mW | power, run 19 |
| Every fifth M7 track empty | 0 violations | 0 (829 tracks) | scripts/check_rules.tcl, run 19 |
| Clock non-leaf nets on M6 and M7 | 0 violations | **68 of 354 nets (open)** | scripts/check_rules.tcl, run 19 |
| One site of padding beside cells of five or more signal pins | 0 violations | 0 of 12,855 cells | scripts/check_rules.tcl, run 19 |
| Utilization at synthesis / final | 46% / *own* at most 70% | 45.7% / 47.6% | scripts/check_utilization.tcl, run 19 |
| SLVT share of standard cells | 25% | 0.75% | scripts/check_vt.tcl, run 19 |
| Die area | 44,110 to 44,122 um2 | 44,116 um2 | goals, run 19 |
| Routing, LVS (metal traced to pins), equivalence, rtl, gate-level bench, crossings, parasitics | clean | pass | run 19 |
| Mutants, coverage | 85% of all, 70% of control; 90% lines and branches | pass (28 of 30, 93.3%; 20 of 20; 99.4% lines, 98.3% branches) | run 19 |

Limits marked *own* are the project's and not the specification's.

## Release 1.0

Release 1.0 is the block of run 19, signed off. Its release commit is
d030475, from which one `make signoff` of a clean checkout built it. The
commits after d030475 up to 533678e change records, documents, pictures and
an optional output of check_rules.tcl, but no input of the flow. a9dc1e7
then changes the ECO round's route (the DRT-1231 stop, below); on a copy of
run 19's round it routed clean at the first attempt and wrote a database
byte-equal to run 19's, but no `make signoff` has run with it yet.
`signoff run signoff/fc_tx_crypt.toml --release` on run 19's block (a clean
checkout of 93e709e beside run 19's build folder) gave:

    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

record passed 17 of 17 figures against runs/signoff.csv. lock was not
applicable there, since that checkout has no locked limits beside it, and
`signoff lock` passed in the project's own checkout. The release bars allow
nothing open, and the pending list holds only rule 2, which is the project's
own check. runs/release_1_0.rst has the check list and the DRC runs with
other seeds. The views in views/ are the ones the run wrote (rebuilt passes),
and doc/integration.rst gives the pin table, the supplies, the clocks and the
figures that the top level must allow for. Its last section lists what is
open at hand-off.

![Floorplan of release 1.0 (run 19's final database, scripts/floorplan_image.py): macros by instance name, the rxdma band with its two stage regions, cells coloured by unit, pins by edge](runs/floorplan.png)

![core_clk trunk of release 1.0 (scripts/trunk_image.py, with the segments of check_rules.tcl): wires by layer over the M6 supply straps, rule 2's dips and runs past pin access boxed](runs/clock_trunk.png)

Release 1.0 supersedes the candidate of run 13, which was handed off not
signed off and failed its release run with `SIGNOFF FAIL fc_tx_crypt (not
signed off): 24 passed; failed: ir, slack, clocks, electrical, record`. Its
views were committed in b1630b7.

## Closed and open

Closed: one `make signoff` from a clean checkout gives SIGNOFF PASS (run 19),
and the release run on that block gives SIGNOFF PASS (release 1.0).
The slew, port-register skew and core-clock skew steps of the ECO round that
brought it there are in runs/run_18_eco_slew_clock.rst.

Open, with its row in signoff/pending:

- Rule 2 on 68 of 354 trunk nets: 153 dips (158.5 um of M3 to M5 wire that
  leaves M6 and M7 and comes back, most of them steps of one or two M6 tracks
  made on M5) and 71 runs past pin access (102.3 um); clknet_1_0__leaf_core_clk
  alone has 54.5 um. What limits it: the detailed router takes the guides as a
  preference, with no layer bound of its own for a net; where a trunk guide
  lies under the M6 supply pair (0.672 um tall every 5.4 um, routing cells of
  0.57 um) it leaves the guide for M4. In scratch trials the trunk was routed
  alone, with no other signal net (runs/run_19_clean_signoff.rst; counted on
  the 111 nets that the check sees as non-leaf there): 173.8 um of lower wire
  with the run's guides, 42.8 um with the guides widened by one routing cell,
  7.5 um with M2 to M5 also obstructed outside 1.0 um pin windows. The trials
  of run 20 (runs/run_20_trunk_trials.rst, on run 19's global route, not a
  flow run) hold such a trunk as FIXED wires: the main detailed route
  converged round it (29,981 to 0 in eight passes) and left every trunk wire
  byte-identical, with rule 2 at 26 of 354 nets (9.99 um, M5 steps inside pin
  windows), and two more trunk passes took that to 11 and then 6 nets
  (3.39 um, M5 steps inside the nets' own pin windows). The plan
  is in doc/plan.rst (Trunk route); it is not yet in the flow.

Not covered: the sign-off's drc check judges a weighted draw of 92 of the
die's 459 windows. Fourteen draws judged 293 with 0 markers; the other 166, where
there is little signal wire (over the SRAMs, the rxdma band between its stages,
the empty north-east corner), were not judged (runs/release_1_0.rst).

Changed in the flow after release 1.0, not yet in a run:

- The ECO round's first detailed route stopped on DRT-1231 at the SE pin of a
  flop it did not touch (u_payload_pack.half_data[0], in runs 15, 17, 18 and
  19), and the retry that clears that net's wires routed clean. The cause: the
  main route left net8402 in two pieces joined on that pin, at a boundary of
  its first pass's workers (x = 63.840 um), and the round's first pass took
  the joint as the pin's connection in the worker beyond it, which holds none
  of the pin's access points (the last at 63.837 um). flow/eco_route.tcl now
  clears the wires of every net cut on its own pin at such a boundary before
  the route (run 19: net8402 alone; run 15 also net11076 on a stage-1 SE
  pin). On a copy of run 19's round that route was clean after six passes
  (421, 73, 36, 3, 3, 0 violations, 66 minutes on 4 threads); the retry stays
  as a guard.

Seen and left as they are:

- The stage-1 leaves still hang on a mid-die level-4 buffer; the round's swaps
  compensate on the built tree rather than moving that buffer.
- The 16 um channels between u_key0 and u_key1 and between u_key2 and u_key3
  hold no rows, since with the 2 um macro halos they are under the 14 um
  shortest row piece (runs/floorplan.png); the round-unit logic stands beside
  the pairs.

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
| `make cts`, `make grt`, `make route` | Clock tree, global and detailed routing |
| `make layout-picture` | Picture of the final GDS (scripts/gds_image.py, KLayout) |
| `make floorplan-picture`, `make trunk-picture` | Floorplan picture and core_clk trunk picture of the final database (scripts/floorplan_image.py, scripts/trunk_image.py; the trunk picture marks rule 2's segments from check_rules.tcl with FC_SEGMENTS) |
| `make eco`, `make final` | ECO round on the routed block (flow/eco.tcl), then fill, GDS and the final database |
| `make signoff` | From a clean checkout: the flow to GDS, `signoff run` on every check (recorded in runs/signoff.csv), and the own checks below with their bad inputs (scripts/signoff.sh) |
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
