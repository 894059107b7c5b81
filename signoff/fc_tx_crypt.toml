include = ["signoff/fc_tx_crypt.limits.toml", "signoff/fc_tx_crypt.frozen.toml"]
design = "design.json"
patience = 4

# The synthesized netlist is the patched block's: release 1.1's synthesis with the patch's cones
# copied in and its dead gates removed (flow/patch_cones.py), which the layout follows gate for
# gate. The new RTL's own synthesis maps the whole design afresh: against it, run 25 left 532
# registers undecided outside the patch. The rtl check proves the final netlist against the
# new RTL.
[files]
synth = "build/flow/patch/patch_synth.v"
odb = "build/flow/results/asap7/fc_tx_crypt/base/6_final.odb"
gds = "build/flow/results/asap7/fc_tx_crypt/base/6_final.gds"

# FUNCTIONAL ECO
# Release 1.1's block, rebuilt from its release commit, is the start. The patch adds and removes
# gates only, so the ports, pins, outline, clock tree and every placed cell of the start stay.
# The cells it removed are listed in the generated fc_tx_crypt.frozen.toml.
[frozen]
start = "build/start/build/flow/results/asap7/fc_tx_crypt/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patch's gates left driving nothing after its cones were copied in are removed (flow/patch_cones.py)"

# EXTRA BENCH RUNS
# design.json already holds the twelve runs a bench may have.
[[extra_bench]]
top = "fc_tx_crypt_tb"
files = ["tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=exhaust_reset"]

# HAND-OFF VIEWS
# make views writes them from the final database; views/ keeps the copies handed to integration
[[rebuilt]]
committed = "views/fc_tx_crypt.lef"
built = "build/views/fc_tx_crypt.lef"

[[rebuilt]]
committed = "views/fc_tx_crypt_ss.lib"
built = "build/views/fc_tx_crypt_ss.lib"

[[rebuilt]]
committed = "views/fc_tx_crypt_ff.lib"
built = "build/views/fc_tx_crypt_ff.lib"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS BEYOND THE LOCKED BUDGETS
# Clocks and resets are timed only for their drivers and loads.
[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n", "hresetn"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan pins are quiet in func, but each keeps a budget so that no path is left open.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift runs at 10 ns: 40% of the period at each port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after global placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.ack_toggle", "u_cfg_bridge.ahb_up", "u_cfg_bridge.core_up", "u_cfg_bridge.req_toggle"]
reason = "toggles and link flags of the AHB command link, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin enters only its own clock domain's two-flop synchronizer, whose output resets that domain synchronously, asserted and released two or three edges of its clock after the pin; neither reset is synchronized into the other domain, which learns of it through the link flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cmd_word", "u_ahb_slave.g_data[*].value", "u_cfg_bridge.cmd_data", "u_cfg_bridge.reply_refused"]
reason = "command word, DATA0-7 and the reply are held still while the toggle that enables their capture passes its synchronizer"

# UNUSED INPUT BITS
[[allow]]
what = "unread_input"
names = ["desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "descriptor bits 31:24 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["pay_tkeep"]
reason = "the descriptor's byte count governs which payload bytes are valid, so tkeep is not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are 32-bit words, and NONSEQ and SEQ transfers are handled alike"
