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

![Routed block, run 15: M2 (grey) to M7 (violet) drawn from the bottom up, with the supply straps over them; the rxdma bus crosses the middle band from south to north, the SRAMs are the open rectangles](runs/routed.png)

The picture is the final GDS of run 15 (clean clone of 2277ae7, detailed
routing onwards at 83ec4df), drawn by scripts/gds_image.py (`make
layout-picture`).

## Status

The block is **not signed off**. Run 15 is `make signoff` from a clean
checkout of 2277ae7 through global routing. Its first detailed route stopped
on its own guides (DRT-0218: 8 rxdma bus nets with a run left on M2 beside
one moved to M5); 83ec4df moved those runs to M4, the rewrite was applied to
run 15's global-route database, and `make signoff` went on in the same build
folder from detailed routing with the clone at 83ec4df. So it is not one
uninterrupted command either. The ECO round stopped three times on DRT-1231
and was ended for the session's time; the final block is the routed block
without it. runs/run_15_grid_bus_clock.rst gives the causes and the trials
behind each change. Figures that rest on the SRAM views are estimates, since
those views are typical only.

Run 15's sign-off verdict was SIGNOFF FAIL: 23 checks passed; drc, slack and
electrical failed; clocks and rebuilt stood open on their pending rows. ir
passes now (1.10%, against 6.40% in run 13). The own checks: utilization,
rule 1, SLVT share, four-state, scan shift and the integration check pass;
rule 2, rule 3 and core-clock skew fail and are listed in signoff/pending.
The views in views/ were written by run 15 and committed after it (`make
views-commit`). The M8 offset moved after run 15 (the drc item below), which
moves the M8 pins, so signoff/pending lists rebuilt for the next run.

RTL freeze came with run 9 at 9cce983. One change followed, with its reason
from a report: the rtl check of run 9 found 35 registers without a partner,
because synthesis ties reset-less flops that always load 1 to a constant, so
ccfafcf stores no such bits. The outline is a die of 265.248 x 166.320 um
(44,116 um2) around a core of 263.088 x 164.160 um, locked in
signoff/fc_tx_crypt.limits.toml and typed into flow/config.mk.

| Target | Limit | Measured, run 15 | Source |
|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | bench, run 15 |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | bench, run 15 |
| Setup slack, extracted, 5% OCV, func at SS | 0 ps | +14.3 ps | slack, run 15 |
| Hold slack, func and shift | 0 ps | -13.7 ps at FF, -7.5 ps at SS (6 endpoints, scan_in into SI pins) | slack, run 15 |
| Port-register skew (sign-off) | 50 ps | 79.2 ps SS, 68.9 ps TT, 61.6 ps FF (7 of 757 registers) | clocks, run 15 |
| Clock-pin slew at TT (sign-off) | 60 ps | 95.4 ps on 1 of 8,013 pins | clocks, run 15 |
| Slew at SS (sign-off) | 320 ps | 532 ps on one net; 56 pins over (rxdma bus: 2 pins, 324 ps) | electrical, run 15 |
| DRC (the kit's deck, sampled windows) | clean | 8 markers of V7.M7.EN.1 at the top M8 strap | drc, run 15 |
| Core-clock skew over flops and macro pins | 80 ps | 149.3 ps SS, 95.3 ps FF | scripts/check_skew.tcl, run 15 |
| Static IR drop | 2% per rail | 1.10% (7.7 mV) | ir, run 15 |
| Power, sustained workload at TT | none | 116.5 mW | power, run 15 |
| Every fifth M7 track empty | 0 violations | 0 (829 tracks) | scripts/check_rules.tcl, run 15 |
| Clock non-leaf nets on M6 and M7 | 0 violations | 59 of 489 nets | scripts/check_rules.tcl, run 15 |
| One site of padding beside cells of five or more signal pins | 0 violations | 4 of 12,855 cells (rxdma stage-1 flops beside leaf buffers) | scripts/check_rules.tcl, run 15 |
| Utilization at synthesis / final | 46% / *own* at most 70% | 45.7% / 47.9% | scripts/check_utilization.tcl, run 15 |
| SLVT share of standard cells | 25% | 0.76% | scripts/check_vt.tcl, run 15 |
| Die area | 44,110 to 44,122 um2 | 44,116 um2 | goals, run 15 |
| Routing, LVS (metal traced to pins), equivalence, rtl, gate-level bench, crossings, parasitics | clean | pass | run 15 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | pass (93.3%; 99.4% lines, 98.3% branches) | run 15 |

Limits marked *own* are the project's and not the specification's.

## Release 1.0

Release 1.0 is the block of run 13, handed off **not signed off**; run 15's
block has not had a release run. Its views were the abstract and timing
models committed in b1630b7 (views/ now holds run 15's) and the netlists,
SPEF and mode constraints that `make views` writes from the final database. `signoff run --release` on run 13's block gave:

    SIGNOFF FAIL fc_tx_crypt (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

A release allows nothing open, so the pending rows count as failures. The
record check differs from runs/signoff.csv only because the release read
c8efdeb's shift constraints (24 exceptions against 22, hold -2.5 ps against
-68.1 ps); run 13 recorded the file with the constraints of ced1f76.

Every open item is listed below and in signoff/pending with its best figure
and cause. The integration notes (doc/integration.rst) give the pin table,
the supplies, the clocks and the figures that the top level must allow for.

## Closed and open

Closed since run 13: the static IR drop (6.40% to 1.10%: denser M7, M8 and
M9 pairs and macro M5 pairs, chosen by re-running the drop analysis on run
13's block), setup (-21.3 to +14.3 ps, with repair margins), the rxdma bus
slew (0.376 ns to 0.324 ns on its worst pin, with its runs on M4 and M5), and
most of the clock-pin slew and port-register skew (13 pins to 1, 48
registers to 7) (runs/run_15_grid_bus_clock.rst).

Open, each with its cause in runs/run_15_grid_bus_clock.rst and its row in
signoff/pending:

- Hold at 6 scan-input endpoints (-13.7 ps at FF). The ECO round repaired it
  before its detailed route stopped on DRT-1231, three times, at scan-enable
  pins of untouched flops; the round is not a dependable stage yet.
- DRC: the top VSS M8 strap of the new grid crosses the core's top edge,
  where the M7 straps end (V7.M7.EN.1). The M8 offset is moved in
  flow/pdn.tcl after run 15 (no V7 array short of M7 on run 15's floorplan),
  not yet run through sign-off.
- Slew on one placement buffer's net (0.532 ns) and a few others.
- Core-clock skew (149.3 ps SS) and port-register skew (79.2 ps), both at
  AES round unit 0's gated tree, whose level-2 buffers lie west of key RAM
  0 with flops as far east as the bus band, and at single early or late
  flops. The delay stages cut the estimate at the tree, but extraction read
  more than the estimate.
- Rule 2 on 59 of 489 trunk nets, mostly jogs just past pin access, and rule
  3 at 4 rxdma stage-1 flops that now abut leaf buffers placed in their
  region.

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
