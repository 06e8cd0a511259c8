source [file dirname [info script]]/../lulua_d2d/setup.tcl

set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/lulua_d2d/final.odb"}]
set patch [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : "$build/patch.tcl"}]
read_db $start_db
set ::clock_tree_built 1
define_timing $lib_files [level_modes $sdc]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/eco.rpt
set block [ord::get_db_block]

extract_to_timer $platform/rcx_patterns.rules $build/parasitics/start.spef
report_line $report "release 1.2: [scene_slacks], [cell_figures]" new
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# edits of the patch; every net whose pins change is routed again
set touched {}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_ctrl_* $name]} {
      error "eco: no net $name in the release"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  $net setDoNotTouch 0
  dict set ::touched $name 1
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the release"
  }
  return $inst
}

proc eco_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
}

# a spare, its ties cut, takes its inputs and drives its net; a swapped driver lets go
proc eco_gate {spare pins out swap} {
  set inst [eco_find_inst $spare]
  $inst setDoNotTouch 0
  if {$swap ne ""} {
    lassign $swap driver pin
    set iterm [[eco_find_inst $driver] findITerm $pin]
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  foreach {pin net} $pins {
    eco_pin $inst $pin $net
  }
  eco_pin $inst Y $out
}

proc eco_flop {spare clock data enable scan_in out} {
  set inst [eco_find_inst $spare]
  $inst setDoNotTouch 0
  foreach {pin net} [list CLK $clock D $data SE $enable SI $scan_in QN $out] {
    eco_pin $inst $pin $net
  }
}

proc eco_move {name pin net} {
  eco_pin [eco_find_inst $name] $pin $net
}

global_route -start_incremental
source $patch
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set congestion $build/reports/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
report_line $report "patched: $rerouted nets to route again, [route_overflow $congestion]"

# no cell may have moved, changed or gone
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changes
  }
}
if {$changes || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: $changes cells differ from the release"
}

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
global_connect
report_line $report "detailed route: [marker_count $build/reports/eco_drc.rpt] markers"

# the database and DEF are written before extraction, which drops the router's patches
save_stage $build final
write_verilog $build/final.v
extract_to_timer $platform/rcx_patterns.rules $build/parasitics/final.spef
report_line $report "release 1.3: [scene_slacks], [cell_figures]"
foreach clock {core_clk axi_clk} {
  foreach scene {slow fast} {
    report_line $report "arrival: [clock_spread $clock $scene]"
  }
}

# the new paths, through every spare that the patch uses
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match eco_ctrl_* [[$iterm getNet] getName]]} {
        lappend spares [$inst getName]
      }
    }
  }
}
foreach scene {slow fast} {
  foreach check {max min} {
    report_checks -path_delay $check -scenes $scene -through [get_pins -quiet [lmap name $spares {string cat $name /*}]] \
      -format end -group_path_count 20 -sort_by_slack >> $report
  }
}
report_checks -path_delay max -scenes slow -through [get_nets eco_ctrl_hold_counters_n] -fields {cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -through [get_nets eco_ctrl_hold_counters_n] -fields {cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# stream, with the kit's cells and the partition's own layout
set layout_tech $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $layout_tech --lef-files {*}$lef_files --reference-dir $build
set partition_gds [expr {[info exists ::env(FEC_GDS)] ? $::env(FEC_GDS) : "[file dirname $partition_lef]/final.gds"}]
set cell_layouts [concat [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds] [list $partition_gds]]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=$cell_layouts \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/stream.log
report_line $report "stream: [file size $build/final.gds] bytes, [llength [regexp -all -inline {\[ERROR\][^\n]*} [exec cat $build/logs/stream.log]]] errors"
