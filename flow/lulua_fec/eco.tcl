source [file dirname [info script]]/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
define_timing $lib_files [level_modes $sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/eco.rpt

# extraction drops the router's patches, so a clean route is passed on as it was written
extract_to_timer $platform/rcx_patterns.rules $build/parasitics/route.spef
set before [scene_slacks]
report_line $report "routed: $before" new
if {![regexp {(setup|hold) -} $before]} {
  report_line $report "eco: nothing to repair"
  foreach kind {odb def} {
    file copy -force $build/route.$kind $build/eco.$kind
  }
} else {
  # repair on the extracted wires, then route the changed nets again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold -hold_margin 5
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  global_connect
  save_stage $build eco

  extract_to_timer $platform/rcx_patterns.rules $build/parasitics/eco.spef
  report_line $report "repaired: [scene_slacks], [cell_figures], [marker_count $build/reports/eco_drc.rpt] markers"
}
