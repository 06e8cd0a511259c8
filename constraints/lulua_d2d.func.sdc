source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# the axi clock is core_clk divided by two at the clock gate, which passes
# every other high phase, so it is high for 500 ps of each 2000 ps
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_clkrst.u_axi_clock_gate.u_icg/GCLK]

# receive clocks, same frequency as core_clk and unknown phase
foreach module {0 1 2 3} {
  create_clock -name rx_clk$module -period 1000 [get_ports phy${module}_rx_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is 0 in operation: the partitions select their receive clocks
# and the reset synchronizers follow their inputs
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
# the replay rams have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# phy receive, against each receive clock pin
foreach module {0 1 2 3} {
  set_input_delay -clock rx_clk$module -max 400 [get_ports phy${module}_rx_data*]
  set_input_delay -clock rx_clk$module -min 0 [get_ports phy${module}_rx_data*]
}

# phy transmit
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 400 [get_ports phy*_tx_data*]
set_output_delay {*}$core -min 0 [get_ports phy*_tx_data*]

# fabric
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core -max 500 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 500 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# axi slave
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# clock phase and scan
set_output_delay {*}$core -max 400 [get_ports {axi_clk_phase scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {axi_clk_phase scan_out*}]
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]

# asynchronous resets
# each reset reaches only reset synchronizers (the receive resets those in
# the partitions), so it is bounded, not timed against a clock
set async_resets [get_ports {core_rst_n axi_rst_n phy*_rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
