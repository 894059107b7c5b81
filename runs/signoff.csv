name,figure,value
fc_tx_crypt,bench_frame_cycles,544
fc_tx_crypt,bench_tag_latency,12
fc_tx_crypt,cell_area_um2,8768.13
fc_tx_crypt,core_area_um2,43188.5
fc_tx_crypt,die_area_um2,44116
fc_tx_crypt,excepted_endpoints,2174
fc_tx_crypt,exceptions,23
fc_tx_crypt,hold_slack_ns,0.008072
fc_tx_crypt,max_delays_ns,11.5
fc_tx_crypt,period_ns,1
fc_tx_crypt,power_mw,116.145
fc_tx_crypt,setup_slack_ns,0.017695
fc_tx_crypt,synth_cells,56130
fc_tx_crypt,timed_endpoints,35998
fc_tx_crypt,wire_length_um,635146
