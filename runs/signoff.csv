name,figure,value
lulua_d2d,bench_codeword_interval,4
lulua_d2d,bench_cycles,5310
lulua_d2d,bench_flit_interval_rx,4
lulua_d2d,bench_flit_interval_tx,4
lulua_d2d,bench_nak_to_replay,6
lulua_d2d,bench_power_from_ns,1167
lulua_d2d,bench_power_to_ns,5167
lulua_d2d,cell_area_um2,8332.15
lulua_d2d,core_area_um2,121774
lulua_d2d,die_area_um2,123512
lulua_d2d,excepted_endpoints,26
lulua_d2d,exceptions,8
lulua_d2d,hold_slack_ns,0.007087
lulua_d2d,max_delays_ns,1
lulua_d2d,period_ns,1
lulua_d2d,power_mw,326.027
lulua_d2d,setup_slack_ns,0.041048
lulua_d2d,synth_cells,29201
lulua_d2d,timed_endpoints,81955
lulua_d2d,wire_length_um,573259
lulua_d2d_bytes,bench_codeword_interval,4
lulua_d2d_bytes,bench_cycles,4798
lulua_d2d_bytes,bench_flit_interval_rx,4
lulua_d2d_bytes,bench_flit_interval_tx,4
lulua_d2d_bytes,bench_nak_to_replay,6
lulua_d2d_bytes,bench_power_from_ns,651
lulua_d2d_bytes,bench_power_to_ns,4651
lulua_d2d_bytes,cell_area_um2,8298.08
lulua_d2d_bytes,core_area_um2,121774
lulua_d2d_bytes,die_area_um2,123512
lulua_d2d_bytes,excepted_endpoints,26
lulua_d2d_bytes,exceptions,9
lulua_d2d_bytes,hold_slack_ns,0.003811
lulua_d2d_bytes,max_delays_ns,1
lulua_d2d_bytes,period_ns,1
lulua_d2d_bytes,power_mw,367.862
lulua_d2d_bytes,setup_slack_ns,0.035325
lulua_d2d_bytes,synth_cells,29313
lulua_d2d_bytes,timed_endpoints,67217
lulua_d2d_bytes,wire_length_um,557974
lulua_d2d_ctrl,bench_codeword_interval,4
lulua_d2d_ctrl,bench_cycles,4798
lulua_d2d_ctrl,bench_flit_interval_rx,4
lulua_d2d_ctrl,bench_flit_interval_tx,4
lulua_d2d_ctrl,bench_nak_to_replay,6
lulua_d2d_ctrl,bench_power_from_ns,651
lulua_d2d_ctrl,bench_power_to_ns,4651
lulua_d2d_ctrl,cell_area_um2,8210.22
lulua_d2d_ctrl,core_area_um2,121774
lulua_d2d_ctrl,die_area_um2,123512
lulua_d2d_ctrl,excepted_endpoints,26
lulua_d2d_ctrl,exceptions,9
lulua_d2d_ctrl,hold_slack_ns,0.006035
lulua_d2d_ctrl,max_delays_ns,1
lulua_d2d_ctrl,period_ns,1
lulua_d2d_ctrl,power_mw,329.675
lulua_d2d_ctrl,setup_slack_ns,0.013688
lulua_d2d_ctrl,synth_cells,28982
lulua_d2d_ctrl,timed_endpoints,67311
lulua_d2d_ctrl,wire_length_um,557745
lulua_fec,bench_codeword_interval,4
lulua_fec,bench_cycles,5310
lulua_fec,bench_flit_interval_rx,4
lulua_fec,bench_flit_interval_tx,4
lulua_fec,bench_nak_to_replay,6
lulua_fec,bench_power_from_ns,1167
lulua_fec,bench_power_to_ns,5167
lulua_fec,cell_area_um2,6323.24
lulua_fec,core_area_um2,12615.8
lulua_fec,die_area_um2,13105.7
lulua_fec,excepted_endpoints,28
lulua_fec,exceptions,9
lulua_fec,hold_slack_ns,0.004548
lulua_fec,max_delays_ns,1
lulua_fec,period_ns,1
lulua_fec,power_mw,56.0955
lulua_fec,setup_slack_ns,0.055518
lulua_fec,synth_cells,33545
lulua_fec,timed_endpoints,44668
lulua_fec,wire_length_um,291427
