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

![Placed block: round units (red flops) along the south edge beside their key RAMs, GHASH (blue) north-east, frame_builder (green) north-west, the FIFO banks on the east edge, the empty rxdma band with its two stages](runs/placed.png)

The picture is the placed block of run 4 (cells coloured by unit where
synthesis kept the name, grey otherwise; macros outlined).

## Status

The trial netlist is placed on its designed floorplan and meets placed
timing. The first clock-tree runs stopped (run 5 in legalization, run 6 in
hold repair of the scan hops), and routing, GDS and the full sign-off run have
not been done yet, so the block is **not signed off**. Figures that rest on the SRAM views are estimates, since
those views are typical only.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame rate, back-to-back 2,112-byte frames | 560 cycles a frame | 544 | bench +test=workload, CI at 81114b2 |
| Tag latency, last payload beat to CRC word in the FIFO | 18 cycles | 12 | bench, every frame without back-pressure, CI at 81114b2 |
| Placed setup WNS at SS, ideal clocks, 5% OCV (trial netlist) | -50 ps | +32.4 ps, TNS 0 (run 4 gave +4.7 ps) | run 7, CI at a05cb8b |
| Placed hold at SS | 0 ps | +12.0 ps | run 7 |
| Utilization at placement | 46% | 46.0% | run 4 |
| SLVT share of standard cells | 25% | 0% at placement | run 4, scripts/check_floorplan.tcl |
| Core-clock skew | 80 ps | not measured, no clock tree yet | |
| Static IR drop | 2% per rail | not measured | |
| Every fifth M7 track empty | 0 violations | 829 tracks reserved before the grid; routed count not measured | run 4 |
| Clock non-leaf nets on M6 and M7 | 0 violations | not measured, no clock tree yet | |
| One site of padding beside cells of five or more signal pins | 0 violations | placed check passes; routed count not measured | run 4 |
| Port budgets (desc/pay 400 ps, frm 500, rxdma 450, AHB 2.0 ns) | as locked | early sign-off passes on the placed database | run 4 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (default draw) | CI at 81114b2 |
| Coverage | 90% lines and branches | passes | CI at 81114b2 |

What fails in a full sign-off run today is listed in signoff/pending: every
check that needs the clock tree, the routed database or the GDS.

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
