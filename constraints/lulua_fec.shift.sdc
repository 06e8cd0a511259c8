source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is 1 in shift: the test clock mux gives the receive domain the
# core clock, and the reset synchronizers hold their outputs released
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ports
set core [at_mean_arrival core_clk]
set inputs [get_ports {phy_rx_data* lk_tx_* cfg_* core_rst_n scan_in*}]
set_input_delay {*}$core -max 4500 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {phy_tx_data* lk_rx_* scan_out*}]
set_output_delay {*}$core -max 4500 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan enable, timed into shift and into capture; the delay is the top's budget of
# 4000 ps and 1500 ps for the top's own tree across the block to this pin
set_input_delay {*}$core -max 5500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# asynchronous receive reset
# rx_rst_n is raw and reaches only the receive reset synchronizer, so it is
# bounded, not timed against a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
