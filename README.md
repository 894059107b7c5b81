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

![Routed block, run 13: M2 (grey) to M7 (violet) drawn from the bottom up; the rxdma bus crosses the middle band from south to north, the SRAMs are the open rectangles](runs/routed.png)

The picture is the final GDS of run 13, the clean `make signoff` of
ced1f76, drawn by scripts/gds_image.py (`make layout-picture`).

## Status

The block is **not signed off**. Run 13 is `make signoff` from a clean
checkout of ced1f76 (synthesis to GDS, the ECO round, `signoff run` on every
check and the own checks). Its ECO round stopped once on DRT-1231, a pin of
an untouched flop without an access point. The round was made robust in
024ff90 and run again in the same build folder, and `make signoff` then went
on from there, so the run is not a single uninterrupted command. Every check
that stays open is in signoff/pending with its figure, and
runs/run_13_clean_run.rst gives the causes. Figures that rest on the SRAM
views are estimates, since those views are typical only.

Run 13's sign-off verdict was SIGNOFF FAIL: 23 checks passed, slack,
clocks, electrical and rebuilt stood open on their pending rows, and ir
failed because its row had been taken out before the run. signoff/pending
now lists ir with its figure. The own checks: utilization, rule 1, rule 3,
SLVT share, four-state, scan shift and the integration check pass; rule 2 and
core-clock skew fail and are listed. The views in views/ were written by this
run after it (`make views-commit`), so rebuilt compares equal files from here
on.

RTL freeze came with run 9 at 9cce983. One change followed, with its reason
from a report: the rtl check of run 9 found 35 registers without a partner,
because synthesis ties reset-less flops that always load 1 to a constant, so
ccfafcf stores no such bits. The outline is a die of 265.248 x 166.320 um
(44,116 um2) around a core of 263.088 x 164.160 um, locked in
signoff/fc_tx_crypt.limits.toml and typed into flow/config.mk.

| Target | Limit | Measured, run 13 | Source |
|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | bench, run 13 |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | bench, run 13 |
| Setup slack, extracted, 5% OCV, func at SS | 0 ps | -21.3 ps (2 clock-gate enables in GHASH) | slack, run 13 |
| Hold slack, func at FF | 0 ps | -2.5 ps (1 endpoint) | slack, run 13 |
| Hold slack, shift | 0 ps | -2.5 ps at an SRAM address pin (-68.1 ps on core_rst_n into its synchronizer before c8efdeb) | slack, run 13 and `--only slack` on it at c8efdeb |
| Port-register skew (sign-off) | 50 ps | 83.2 ps SS, 61.3 ps TT | clocks, run 13 |
| Clock-pin slew at TT (sign-off) | 60 ps | 130.4 ps on 13 of 8,013 pins | clocks, run 13 |
| Slew at SS (sign-off) | 320 ps | 412 ps, 128 pins (5 on the rxdma bus) | electrical, run 13 |
| Core-clock skew over flops and macro pins | 80 ps | 133.8 ps SS, 87.0 ps FF | scripts/check_skew.tcl, run 13 |
| Static IR drop | 2% per rail | 6.40% VDD, 5.58% VSS at the FIFO banks | ir, run 13 |
| Power, sustained workload at TT | none | 114 mW | power, run 13 |
| Every fifth M7 track empty | 0 violations | 0 (829 tracks) | scripts/check_rules.tcl, run 13 |
| Clock non-leaf nets on M6 and M7 | 0 violations | 48 of 175 nets, 133 um | scripts/check_rules.tcl, run 13 |
| One site of padding beside cells of five or more signal pins | 0 violations | 0 (12,855 cells) | scripts/check_rules.tcl, run 13 |
| Utilization at synthesis / final | 46% / *own* at most 70% | 45.7% / 47.2% | scripts/check_utilization.tcl, run 13 |
| SLVT share of standard cells | 25% | 0.07% | scripts/check_vt.tcl, run 13 |
| Die area | 44,110 to 44,122 um2 | 44,116 um2 | goals, run 13 |
| Routing, DRC, LVS (metal traced to pins), equivalence, rtl, gate-level bench, crossings, parasitics | clean | pass | run 13 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | pass (93.3%; 99.4% lines, 98.3% branches) | run 13 |

Limits marked *own* are the project's and not the specification's.

## Release 1.0

Release 1.0 is the block of run 13, handed off **not signed off**. Its views
are the committed abstract and timing models in views/ (rebuilt passes on
them) and the netlists, SPEF and mode constraints that `make views` writes
from the final database. `signoff run --release` on run 13's block gave:

    SIGNOFF FAIL fc_tx_crypt (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

A release allows nothing open, so the pending rows count as failures. The
record check differs from runs/signoff.csv only because the release read
c8efdeb's shift constraints (24 exceptions against 22, hold -2.5 ps against
-68.1 ps); run 13 recorded the file with the constraints of ced1f76.

Every open item is listed below and in signoff/pending with its best figure
and cause. The integration notes (doc/integration.rst) give the pin table,
the supplies, the clocks and the figures that the top level must allow for.

## Closed and open

Closed since run 9: the rtl check (constant flops, ccfafcf), parasitics and
power (port buffers named without brackets), the rxdma bus slew from 0.79 ns
to 0.376 ns, the clock-pin slew from 216.7 ps on 198 pins to 130.4 ps on 13,
core-clock skew from 165.8 ps to 133.8 ps at SS, and rule 2 from 520 of 572
nets to 48 of 175 (runs/run_12_clock_balance.rst, runs/run_13_clean_run.rst).

Open, each with its cause in runs/run_13_clean_run.rst and its row in
signoff/pending:

- Setup and hold. The ECO round repaired both before its detailed route
  failed (DRT-1231, then 308 violations on a retry), so the final block is
  the routed block without it.
- Clock skew and port-register skew. The spread left is in the upper levels
  of the tree and at a few flops of AES round unit 0.
- IR drop at the FIFO banks on the east edge, which the grid reaches through
  one M5 strap of each net per bank, beyond the last M9 straps.
- Slew at 128 pins, 5 of them on the longest rxdma nets.
- Rule 2 on 48 trunk nets, mostly jogs just past pin access.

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
