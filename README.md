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

![Routed block, run 9: M2 (grey) to M7 (violet) drawn from the bottom up; the rxdma bus crosses the middle band from south to north, the SRAMs are the open rectangles](runs/routed.png)

The picture is the final GDS of run 9, drawn by scripts/gds_image.py. The
placed block by unit is in runs/placed.png.

## Status

The block has been taken to a routed GDS (run 9) and through a full
sign-off run, and it is **not signed off**. That run ended SIGNOFF FAIL only
because fourteen pending rows written before routing had become stale (their
checks passed), and nine checks stay open with their figures in
signoff/pending. The DRC deck ran on 92 of the die's 459 windows, as the
command draws them. Run 9 was built stage by stage in one build folder, each
stage with the scripts of its time (the tree and routing from 0e7c2cb, the
ECO round from 399425c), and `make signoff` then ran on it; a run of `make
signoff` from a clean checkout has not been made yet. Runs 10 and 11 routed
the clock trunk again to meet the clock-layer rule and stopped before a new
sign-off run (runs/run_10_out_of_memory.rst, runs/run_11_trunk_guides.rst). Figures that rest on the SRAM views are
estimates, since those views are typical only.

RTL freeze: the RTL of commit 9cce983 is frozen. Synthesis gives 56,092
cells (13 of them macros). The outline is a die of 265.248 x 166.320 um
(44,116 um2) around a core of 263.088 x 164.160 um, typed into
flow/config.mk. It holds the synthesized cells and macros at 45.7% (flops at
the size of their scan twins), 1.6:1, long edges north and south. From here
an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | full sign-off, run 9 (flow of 399425c) |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | full sign-off, run 9 |
| Setup slack, extracted, 5% OCV, func at SS | 0 ps | -5.3 ps (16 port endpoints from frm_ready) | full sign-off, run 9 |
| Hold slack, func at FF | 0 ps | -11.9 ps (one scan input) | full sign-off, run 9 |
| Hold slack, shift | 0 ps | -122 ps on the AHB command crossing, unconstrained in shift.sdc until after run 9 | full sign-off, run 9 |
| Utilization, synthesized / final | 46% / at most 70% | 45.7% / 47.9% | scripts/check_utilization.tcl, run 9 |
| SLVT share of standard cells | 25% | 0.35% | scripts/check_vt.tcl, run 9 |
| Core-clock skew over flops and macro pins | 80 ps | 165.8 ps SS, 132.0 ps FF | scripts/check_skew.tcl, run 9 |
| Clock-pin slew at TT (signoff) | 60 ps | 216.7 ps on the keystream-buffer gated trees | full sign-off, run 9 |
| Static IR drop | 2% per rail | not measured (sign-off's power check could not read the parasitics) | run 9 |
| Every fifth M7 track empty | 0 violations | 0 (829 tracks) | scripts/check_rules.tcl, run 9 |
| Clock non-leaf nets on M6 and M7 | 0 violations | 520 of 572 nets (515 in run 11, routed only) | scripts/check_rules.tcl, run 9 |
| One site of padding beside cells of five or more signal pins | 0 violations | 0 (12,829 cells) | scripts/check_rules.tcl, run 9 |
| Routing, DRC, LVS (metal traced to pins), equivalence, gate-level bench | clean | pass | full sign-off, run 9 |
| Mutants | 26 of 30, 14 of 20 | pass | full sign-off, run 9 |
| Coverage | 90% lines and branches | pass | full sign-off, run 9 |

What fails today is listed in signoff/pending with its figure, and the
records in runs/ give the causes found so far.

## Using it

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for `make
model` only).

The test command is

    make ci

It runs, side by side, `signoff run --only lock,design,bench,mutants,coverage`
on the RTL, the flow through placement followed by `signoff run --early` on
the placed database and the project's floorplan and placed-design checks, and
the reference model's tests. `.ci/run` installs what is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Both Murphi models with rumur (outside CI, about 3 minutes) |
| `make bench`, `make mutants`, `make coverage` | The function checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages, databases under build/flow/ |
| `make place-timing`, `make place-check`, `make check-floorplan` | Placed timing by unit, placed-design checks, floorplan and scan check |
| `make cts`, `make grt`, `make route` | Clock tree, global and detailed routing |
| `make layout-picture` | Picture of the final GDS (scripts/gds_image.py, KLayout) |
| `make eco`, `make final` | ECO round on the routed block (flow/eco.tcl), then fill, GDS and the final database |
| `make signoff` | From a clean checkout: the flow to GDS, `signoff run` on every check (recorded in runs/signoff.csv), and the own checks below with their bad inputs (scripts/signoff.sh) |
| `make four-state`, `make scan-shift` | Four-state reset check (Icarus) on the RTL, shift through all 16 chains of the placed netlist |
| `make check-rules`, `make check-skew`, `make check-vt`, `make check-utilization` | The three manufacturability rules, core-clock skew at SS and FF over flops and macro clock pins, SLVT share, and utilization at synthesis and on the final layout |
| `make check-own-tests`, `*-bad` targets | Each own check on its bad input, where it must fail |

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
| doc/ | Specification (plan.rst), interface, design review |
| runs/ | Run table and records |
| tests/ | Unit benches of the RTL blocks and the bad-input cases of the own checks |

The block is flat, so no flat-timing script across a hierarchy is needed. The
constraints set no slew limit on clock paths (no `set_max_transition
-clock_path`), so no own clock-pin slew script is needed either; the signoff
command's own clock-slew limit applies.
