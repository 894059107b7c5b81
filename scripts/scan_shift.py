#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/fc_tx_crypt/base")
CHAINS = 16
PERIOD = 10.0
MARGIN = 128           # shift cycles beyond the longest listed chain
FLOP_DELAY = 0.01      # ns, clock to QN in the run-time copy of the sequential models
PREFIX = "00110101"


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


# INPUTS
def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance, inverted = line.split()
            chains[int(chain)].append((int(position), instance.replace("\\", ""), int(inverted)))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(1, len(flops) + 1)):
            fail(f"positions of chain {chain} in {path} are not 1 to {len(flops)}")
    return chains


def write_netlist(odb, netlist, out):
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{odb}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        if {{[$master getType] in {{CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} || [regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
            lappend physical [$master getName]
        }}
    }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    log = os.path.join(out, "write_netlist.log")
    status = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], log)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"openroad did not write the netlist (log in {log})")


# MODELS
# The kit's models are RVT only, and the cell names are the same in every flavour, so the
# netlist copy names the RVT cells. The sequential models get a small clock-to-output delay, so
# that a flop clocked a few delta cycles later behind a clock gate or buffer takes the old bit.
def prepare_models(netlist, out):
    models = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        path = os.path.join(models, f"asap7sc7p5t_{group}_RVT_TT_201020.v")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        files.append(path)
    sequential = os.path.join(models, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(sequential):
        fail(f"missing {sequential}")
    with open(sequential) as handle:
        text = handle.read()
    text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY}) (\1, \2);", text)
    if delayed == 0:
        fail(f"no flop output found in {sequential}")
    local = os.path.join(out, "seq_models.v")
    with open(local, "w") as handle:
        handle.write(text)
    files.append(local)

    mapped = os.path.join(out, "netlist_rvt.v")
    with open(netlist) as source, open(mapped, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))

    macros = sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                    if name.endswith(".sv"))
    if not macros:
        fail("no macro models in macros/")
    return [mapped] + files + macros


# PATTERNS
# Each chain gets its own sequence, so that a swapped or crossed chain shows as a mismatch
def patterns(cycles):
    result = []
    for chain in range(CHAINS):
        draw = random.Random(chain + 1)
        bits = PREFIX + "".join(draw.choice("01") for _ in range(cycles - len(PREFIX)))
        result.append(bits)
    return result


# BENCH
def write_bench(out, chains, cycles):
    bench = os.path.join(out, "scan_shift_tb.sv")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic core_clk = 1'b0;",
        "  logic hclk = 1'b0;",
        "  logic [15:0] scan_in = '0;",
        "  logic [15:0] scan_out;",
        f"  logic [CYCLES-1:0] pattern [0:{CHAINS - 1}];",
        "  int trace;",
        "  int state;",
        "",
        "  fc_tx_crypt dut (",
        "    .core_clk (core_clk), .core_rst_n (1'b1), .hclk (hclk), .hresetn (1'b1),",
        "    .desc_valid (1'b0), .desc_ready (), .desc_data (64'd0),",
        "    .pay_tvalid (1'b0), .pay_tready (), .pay_tdata (64'd0), .pay_tkeep (8'd0), .pay_tlast (1'b0),",
        "    .frm_valid (), .frm_ready (1'b1), .frm_data (), .frm_last (),",
        "    .ahb_hsel (1'b0), .ahb_haddr (16'd0), .ahb_hwrite (1'b0), .ahb_htrans (2'd0), .ahb_hsize (3'd2),",
        "    .ahb_hwdata (32'd0), .ahb_hready (1'b1), .ahb_hrdata (), .ahb_hreadyout (), .ahb_hresp (),",
        "    .rxdma_in_data (256'd0), .rxdma_in_valid (1'b0), .rxdma_out_data (), .rxdma_out_valid (),",
        "    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)",
        "  );",
        "",
        f"  always #({PERIOD / 2}) core_clk = ~core_clk;",
        f"  always #({PERIOD / 2}) hclk = ~hclk;",
        "",
        "  // Inputs change on the falling edge, outputs are read just before it",
        "  initial begin",
        '    $readmemb("patterns.mem", pattern);',
        '    trace = $fopen("trace.txt", "w");',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge core_clk);",
        f"      for (int chain = 0; chain < {CHAINS}; chain++)",
        "        scan_in[chain] = pattern[chain][CYCLES - 1 - cycle];",
        "      @(posedge core_clk);",
        f"      #({PERIOD / 2 - 0.5});",
        '      $fwrite(trace, "%b\\n", scan_out);',
        "    end",
        "    $fclose(trace);",
        '    state = $fopen("state.txt", "w");',
    ]
    for chain, flops in chains.items():
        for position, instance, _ in flops:
            lines.append(f'    $fwrite(state, "{chain} {position} %b\\n", dut.\\{instance} .QN);')
    lines += ["    $fclose(state);", "    $finish;", "  end", "", "endmodule", ""]
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))
    return bench


# ANALYSIS
# out[e] is scan_out after rising edge e (1-based) and bit[e - 1] is scan_in before it, so a chain
# of L flops gives out[e] = bit[e - L], inverted when L is odd.
def find_delay(out, bits, cycles):
    for delay in range(1, cycles - MARGIN // 2):
        first = out[delay]
        if first not in "01":
            continue
        inverted = int(first) ^ int(bits[0])
        if all(out[e] in "01" and int(out[e]) ^ inverted == int(bits[e - delay]) for e in range(delay, cycles + 1)):
            return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed netlist")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--chains", help="chain listing (default: beside the database, scan_chains_cts.txt "
                        "from the clock tree on, scan_chains.txt before)")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist to the output folder and stop")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan_shift"))
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("trace.txt", "state.txt", "scan_shift.vvp"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    for tool in ("iverilog", "vvp") + (() if args.netlist else ("openroad",)):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # The chains are ordered again by clock arrival once the tree is built (scan_restitch.tcl)
    stage = os.path.basename(args.odb)[:1]
    name = "scan_chains_cts.txt" if stage.isdigit() and int(stage) >= 4 else "scan_chains.txt"
    listing = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.odb)), name)
    if not os.path.isfile(listing):
        fail(f"missing {listing}")
    chains = read_chains(listing)
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"missing {netlist}")
    else:
        if not os.path.isfile(args.odb):
            fail(f"missing {args.odb}")
        netlist = os.path.join(out, "netlist.v")
        write_netlist(os.path.abspath(args.odb), netlist, out)
        if args.netlist_only:
            print(f"scan_shift: wrote {netlist}")
            return
    print(f"scan_shift: netlist {netlist}, chains {listing}")

    longest = max(len(flops) for flops in chains.values())
    cycles = longest + MARGIN
    bits = patterns(cycles)
    with open(os.path.join(out, "patterns.mem"), "w") as handle:
        handle.write("\n".join(bits) + "\n")
    sources = prepare_models(netlist, out)
    bench = write_bench(out, chains, cycles)

    # SIMULATION
    log = os.path.join(out, "compile.log")
    status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", bench] + sources, log, cwd=out)
    if status != 0:
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        for line in errors[:20]:
            print(f"scan_shift: iverilog: {line}")
        fail(f"Icarus did not compile the netlist (log in {log})")
    compiled = time.time()
    log = os.path.join(out, "run.log")
    status = run(["vvp", "-n", "scan_shift.vvp"], log, cwd=out)
    trace = os.path.join(out, "trace.txt")
    state = os.path.join(out, "state.txt")
    if status != 0 or not os.path.isfile(state):
        fail(f"simulation stopped early (log in {log})")
    finished = time.time()

    with open(trace) as handle:
        samples = [line.strip() for line in handle]
    if len(samples) != cycles:
        fail(f"{len(samples)} of {cycles} cycles in {trace}")
    held = {}
    with open(state) as handle:
        for line in handle:
            chain, position, value = line.split()
            held[(int(chain), int(position))] = value

    # A flop at position k holds bit[cycles - k], so its QN shows it inverted when k is odd
    failed = 0
    print(f"scan_shift: {cycles} shift cycles at {PERIOD:g} ns, scan_en = 1, test_mode = 1")
    for chain in range(CHAINS):
        listed = len(chains[chain])
        out_bits = "-" + "".join(sample[15 - chain] for sample in samples)
        delay, inverted = find_delay(out_bits, bits[chain], cycles)
        wrong = []
        for position, instance, listed_inverted in chains[chain]:
            expected = int(bits[chain][cycles - position]) ^ (position % 2)
            value = held[(chain, position)]
            if listed_inverted != (position % 2 == 0) or value != str(expected):
                wrong.append((position, instance))
        problems = []
        if delay is None:
            other = [c for c in range(CHAINS) if c != chain and find_delay(out_bits, bits[c], cycles)[0] is not None]
            problems.append("scan_out does not follow scan_in at any delay"
                            + (f" (it follows scan_in[{other[0]}])" if other else ""))
        else:
            if delay != listed:
                problems.append(f"listed length {listed}")
            if inverted != delay % 2:
                problems.append(f"output {'inverted' if inverted else 'true'} for an {'odd' if delay % 2 else 'even'} length")
        if wrong:
            position, instance = wrong[0]
            problems.append(f"{len(wrong)} flops not holding the shifted bit, first at position {position} ({instance})")
        found = f"length {delay}, {'inverted' if inverted else 'true'}" if delay is not None else "length not found"
        verdict = "PASS" if not problems else "FAIL"
        failed += bool(problems)
        detail = f"{found}, {listed} flops listed"
        if problems:
            detail += ": " + "; ".join(problems)
        print(f"{verdict} chain {chain:2d}: {detail}")

    print(f"scan_shift: netlist and compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    if failed:
        print(f"scan_shift: FAIL, {failed} of {CHAINS} chains")
        sys.exit(1)
    print(f"scan_shift: PASS, {CHAINS} chains")


if __name__ == "__main__":
    main()
