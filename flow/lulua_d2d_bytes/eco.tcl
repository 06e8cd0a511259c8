source [file dirname [info script]]/setup.tcl

open_stage $build/insert.odb
set report $build/reports/eco.rpt
set block [ord::get_db_block]
set released [read_released $build/released.txt]
foreach name [dict keys $released] {
  [$block findInst $name] setDoNotTouch 1
}

# the nets that the insertion left without wires
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
report_line $report "detailed route: [marker_count $build/reports/eco_drc.rpt] markers" new
extract_to_timer $platform/rcx_patterns.rules $build/parasitics/eco_route.spef
report_line $report "routed: [scene_slacks]"

# a second round on the extracted wires, where the first left a miss
set round 0
while {[regexp {(setup|hold) -} [scene_slacks]] && $round < 2} {
  incr round
  set signatures [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin -0.1
  legalize_new_cells $released
  set touched [touched_nets $signatures]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  extract_to_timer $platform/rcx_patterns.rules $build/parasitics/eco_route.spef
  report_line $report "round $round: [llength $touched] nets routed again, [marker_count $build/reports/eco_drc.rpt] markers, [scene_slacks]"
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -sort_by_slack >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -sort_by_slack >> $report

lassign [placement_changes $released] added moved resized removed
report_line $report "eco: $added cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed, [cell_figures]"
if {[llength $moved] + [llength $resized] + [llength $removed] > 0} {
  error "eco: released cells changed: [lrange [concat $moved $resized $removed] 0 9]"
}
foreach name [dict keys $released] {
  [$block findInst $name] setDoNotTouch 0
}
global_connect
save_stage $build eco
