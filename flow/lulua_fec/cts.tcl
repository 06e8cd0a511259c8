source [file dirname [info script]]/setup.tcl

read_db $build/place.odb
set modes [level_modes $sdc]
define_timing $lib_files [lrange $modes 0 1]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/cts.rpt

# every port meets a buffer first
set port_buffers [buffer_bare_ports BUFx4_ASAP7_75t_R {core_clk rx_clk}]
set_dont_touch [get_cells port_buffer_*]

# the scan-enable tree stays as placement built it: scan_en is a constant in the functional
# constraints, and the shift mode is timed here at the fast corner alone, so the timer gives
# its nets no slew at the slow corner; the setup repair below had cut the tree's first
# inverter from INVx4 to INVx1, 0.48 ns of slew at the slow corner, which sign-off's slew
# check found (run F17)
set scan_enable_tree [port_tree scan_en]
foreach inst $scan_enable_tree {
  $inst setDoNotTouch 1
}

# the register files join the register tree after it is built, so that the tree
# builder does not balance them on a macro tree of their own
set detached [detach_clock_pins fakeregfile_64x64 {wclk rclk}]
report_line $report "port buffers: $port_buffers, sram clock pins off the net: [llength $detached], scan-enable tree: [llength $scan_enable_tree] cells kept" new

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

foreach line [attach_clock_pins $detached BUFx12_ASAP7_75t_L] {
  report_line $report "sram clock: $line"
}

# port budgets follow the tree from here on; the shift mode joins for hold repair only,
# since the tree builder spent skew on its paths at the cost of functional setup
set ::clock_tree_built 1
reread_constraints [lrange $modes 0 1]
add_timing_mode {*}[lrange $modes 2 3]
set_mode func
estimate_parasitics -placement
foreach line [balance_macro_gates [detached_gates $detached] slow] {
  report_line $report "sram clock gate: $line"
}
estimate_parasitics -placement
report_line $report "tree: [scene_slacks]"
report_clock_latency >> $report
report_clock_skew >> $report

repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_line $report [format "repaired: %s, utilization %.1f %%" [scene_slacks] [utilization]]
report_clock_latency >> $report
report_clock_skew >> $report
report_tns -digits 1 >> $report

save_stage $build cts
