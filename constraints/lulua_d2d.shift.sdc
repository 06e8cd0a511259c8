source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# test_mode holds the axi clock gate open, and the gate then passes no edge
# in the timer, so its output is named a copy of core_clk to keep the axi
# registers timed
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 -combinational [get_pins u_clkrst.u_axi_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is 1 in shift: the partitions take the core clock in place of
# their receive clocks, and the reset synchronizers hold their outputs released
set_case_analysis 1 [get_ports test_mode]
# the test clock muxes pass the core clock, so the receive clock pins reach
# nothing in shift and are held low
set_case_analysis 0 [get_ports phy*_rx_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the replay rams have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ports
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {phy*_rx_data* fab_* s_axi_* scan_in*}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports -filter "direction == output" {phy*_tx_data* fab_* s_axi_* axi_clk_phase scan_out*}]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan enable, timed into shift and into capture, here and through the partitions' pins
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# asynchronous resets
# each reset reaches only reset synchronizers, which test_mode holds
# released, so it is bounded, not timed against a clock
set async_resets [get_ports {core_rst_n axi_rst_n phy*_rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
