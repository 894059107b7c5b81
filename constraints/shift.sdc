# CLOCKS
# Both clocks shift at 100 MHz from their own ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift mode: every scan flop takes SI, clock gates are open and the reset pins drive the logic directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set hclk_ref [at_mean_arrival hclk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_ref -max 4000 $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max 4000 $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$hclk_ref -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_ref -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_ref -min 0 [get_ports {scan_out[15]}]

# RESETS
# core_rst_n and hresetn are asynchronous and reach only the first stage of their own
# synchronizer, so hold does not apply to their edge there (run 13 read 68 ps of hold on
# core_rst_n without this). Their setup keeps the input budget below.
set reset_sync_first [get_pins {u_core_reset.u_sync.meta*/D u_ahb_reset.u_sync.meta*/D}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}] -to $reset_sync_first

# OTHER PORTS
# The tester holds the functional ports and the reset pins steady during shift. They keep
# budgets against their own clock so that paths into the macros and out of the block stay timed.
set core_in [get_ports {core_rst_n desc_valid desc_data* pay_tvalid pay_tdata* pay_tkeep* pay_tlast frm_ready rxdma_in_data* rxdma_in_valid}]
set core_out [get_ports {desc_ready pay_tready frm_valid frm_data* frm_last rxdma_out_data* rxdma_out_valid}]
set_input_delay {*}$core_ref -max 4000 $core_in
set_input_delay {*}$core_ref -min 0 $core_in
set_output_delay {*}$core_ref -max 4000 $core_out
set_output_delay {*}$core_ref -min 0 $core_out

set ahb_in [get_ports {hresetn ahb_hsel ahb_haddr* ahb_hwrite ahb_htrans* ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_ref -max 4000 $ahb_in
set_input_delay {*}$hclk_ref -min 0 $ahb_in
set_output_delay {*}$hclk_ref -max 4000 $ahb_out
set_output_delay {*}$hclk_ref -min 0 $ahb_out

# CLOCK DOMAIN CROSSINGS
# Synchronizer first stages are no scan flops, so the four handshake toggles still cross
# between the clocks during shift. They are bounded by a shift period and carry no hold check,
# as the clocks are unrelated. No chain mixes the clocks.
set core_sync_first [get_pins {u_cfg_bridge.u_req_sync.meta*/D u_cfg_bridge.u_ahb_up_sync.meta*/D}]
set hclk_sync_first [get_pins {u_cfg_bridge.u_ack_sync.meta*/D u_cfg_bridge.u_core_up_sync.meta*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_first
set_false_path -hold -from [get_clocks hclk] -to $core_sync_first
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $hclk_sync_first

# The command and reply words that these toggles qualify cross too. They are captured only in
# the functional mode, so during shift they get the same bound as the toggles and no hold check.
set core_capture [get_pins {u_cfg_bridge.core_word*/D u_cfg_bridge.cmd_data*/D}]
set core_reply [get_cells {u_cfg_bridge.cmd_data* u_cfg_bridge.reply_refused*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $core_capture
set_false_path -hold -from [get_clocks hclk] -to $core_capture
set_max_delay 10000 -ignore_clock_latency -from $core_reply -to [get_clocks hclk]
set_false_path -hold -from $core_reply -to [get_clocks hclk]
