source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
define_timing $lib_files [level_modes $sdc]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/route.rpt
set congestion $build/reports/route_congestion.rpt

# global route
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
report_line $report "global route: [route_overflow $congestion], [scene_slacks]" new

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_cell_moves

# the slack left over buys power, as in the partition, and hold is mended after it
repair_timing -recover_power 100 -setup_margin 20 -skip_cell_moves
repair_hold -hold_margin 0
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_line $report "repaired: [route_overflow $congestion], [scene_slacks], [cell_figures]"
foreach clock {core_clk axi_clk} {
  foreach scene {slow fast} {
    report_line $report "arrival: [clock_spread $clock $scene]"
  }
}
foreach line [macro_clock_arrivals {fakeram_256x128 clk lulua_fec core_clk} slow] {
  report_line $report "macro clock: $line"
}
save_stage $build grt

# detailed routing only from a global route without overflow
if {![string match "0 gcell edges*" [route_overflow $congestion]]} {
  error "route: global route overflows, see $congestion"
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
report_line $report "detailed route: [marker_count $build/reports/route_drc.rpt] markers"

save_stage $build route
