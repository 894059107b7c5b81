kind = "block"
kit = "asap7"
cells = 100000                  # ceiling on synthesized cells; the planned block is about 50,000 placed cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"                # M8 and M9 carry only power
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["desc_*", "pay_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rxdma_in_*", "rxdma_out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_frame_cycles"   # mean cycles per 2,112-byte frame, sustained run
max = 560

[[goal]]
figure = "bench_tag_latency"    # last payload beat to ICV and CRC in the FIFO
max = 18

# OUTLINE
# Fixed at RTL freeze: die 265.248 x 166.320 um, 46% of the core for the synthesized cells and
# macros at 1.6:1, long edges north and south
[[goal]]
figure = "die_area_um2"
min = 44110
max = 44122
