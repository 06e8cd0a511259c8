source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is 0 in operation, which selects rx_clk at the test clock mux
# and releases the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in operation, so every scan flop takes its functional input;
# the scan paths and the scan-enable tree are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# phy receive, against the rx_clk pin
set_input_delay -clock rx_clk -max 450 [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min 0 [get_ports phy_rx_data*]

# phy transmit
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 450 [get_ports phy_tx_data*]
set_output_delay {*}$core -min 0 [get_ports phy_tx_data*]

# link and configuration ports, registered on this side
set link_inputs [get_ports {lk_tx_* cfg_*}]
set_input_delay {*}$core -max 650 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 650 [get_ports lk_rx_*]
set_output_delay {*}$core -min 0 [get_ports lk_rx_*]

# synchronized core reset, registered twice on this side
set_input_delay {*}$core -max 650 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# receive clock crossings
# the write pointers cross as Gray codes and the receive reset state as one
# bit, each through two flops, so only the skew between bits matters. One
# receive period bounds it and keeps a pointer within one code step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# asynchronous receive reset
# rx_rst_n is raw and reaches only the receive reset synchronizer, so it is
# bounded, not timed against a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
