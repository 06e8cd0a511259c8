source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
define_timing $lib_files [level_modes $sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/route.rpt
set congestion $build/reports/route_congestion.rpt

# global route
# the via stacks from the M5 straps down to the rails already take the horizontal tracks
# in the gcell columns under each strap, and there the transmit checksum logic overflowed
# the stock 25 % reserve by one track; the reserve is kept larger on the pin layers
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M6 0.10
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
report_line $report "global route: [route_overflow $congestion], [scene_slacks]" new

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# the slack left over buys power: cells on paths with room are made smaller or of a
# higher threshold, keeping 20 ps in hand, and hold is mended after them
repair_timing -recover_power 100 -setup_margin 20

# the scan-enable tree, kept since the clock tree stage, gets the routed wires' slews; only
# the functional constraints hold scan_en, and they alone are lifted for it
set tree_cells [repair_constant_tree scan_en [lrange [level_modes $sdc] 0 1]]

# hold, with the scan-enable tree free: in the shift mode scan_en reaches the select pins
# of the registers beside its port within their hold time
foreach inst [port_tree scan_en] {
  $inst setDoNotTouch 0
}
repair_hold -hold_margin 5
set tree [port_tree scan_en]
foreach inst $tree {
  $inst setDoNotTouch 1
}
report_line $report "scan-enable tree: $tree_cells cells after its slew repair, [llength $tree] after hold"
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_line $report "repaired: [route_overflow $congestion], [scene_slacks], [cell_figures]"
foreach clock {core_clk rx_clk} {
  foreach scene {slow fast} {
    report_line $report "arrival: [clock_spread $clock $scene]"
  }
}
save_stage $build grt

# detailed routing only from a global route without overflow
if {![string match "0 gcell edges*" [route_overflow $congestion]]} {
  error "route: global route overflows, see $congestion"
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
report_line $report "detailed route: [marker_count $build/reports/route_drc.rpt] markers"

save_stage $build route
