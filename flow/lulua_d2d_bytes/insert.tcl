source [file dirname [info script]]/setup.tcl

open_stage $start_db
set report $build/reports/insert.rpt
set block [ord::get_db_block]

# the released top as it was signed off
extract_to_timer $platform/rcx_patterns.rules $build/parasitics/start.spef
report_line $report "released: [scene_slacks], [cell_figures]" new
set released [released_cells]
write_released $released $build/released.txt
set signatures [net_signatures]
global_route -start_incremental

# new registers and their fan-in from the resynthesized netlist
# the cone stops at registers of the release, which keep their names
set new_cells {}
set new_flops {}
set cone_nets {}
set cone_cells {}

proc eco_leaf {net kind where} {
  global cone_nets
  if {$kind eq "port"} {
    dict set cone_nets $net [port_net $where]
    return
  }
  set split [string last / $where]
  set inst [[ord::get_db_block] findInst [string range $where 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no register [string range $where 0 [expr {$split - 1}]] in the release"
  }
  dict set cone_nets $net [output_net [$inst findITerm [string range $where [expr {$split + 1}] end]]]
}

# flops become their scan twins here, since scan is inserted by the layout
# gates take a prefix, since the synthesis of the release used the same names for others;
# registers keep theirs, with the brackets escaped as the release's names have them
proc eco_cell {master name} {
  global new_cells new_flops cone_cells
  set plan [scan_plan $master]
  if {[lindex $plan 0] eq "swap"} {
    set inst [add_cell [lindex $plan 1] [string map {\[ \\\[ \] \\\]} $name]]
    lappend new_flops $inst
  } elseif {$plan eq ""} {
    set inst [add_cell $master "eco_$name"]
  } else {
    error "eco: no plain scan twin for $master ($name)"
  }
  if {$inst eq "NULL"} {
    error "eco: the release already has a cell named for $name"
  }
  lappend new_cells $inst
  dict set cone_cells $name $inst
}

proc eco_connect {name pin net} {
  global cone_nets cone_cells
  set inst [dict get $cone_cells $name]
  if {$pin eq "CLK"} {
    return
  }
  if {![dict exists $cone_nets $net]} {
    dict set cone_nets $net [add_net "eco_$net"]
  }
  [$inst findITerm $pin] connect [dict get $cone_nets $net]
}

source $::env(CONE)
report_line $report "cone: [llength $new_flops] registers, [expr {[llength $new_cells] - [llength $new_flops]}] gates"

# a net of the release as seen by the new gates: a register's output, with its inverted
# value on QN, or an input port past its buffer
proc register_qn {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the release"
  }
  return [output_net [$inst findITerm QN]]
}

proc buffered_input {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc gate {master name args} {
  global new_cells
  set inst [add_cell ${master}_ASAP7_75t_R $name]
  lappend new_cells $inst
  set net [add_net "${name}_y"]
  [$inst findITerm Y] connect $net
  foreach pin {A B C D} input $args {
    if {$input ne ""} {
      [$inst findITerm $pin] connect $input
    }
  }
  return $net
}

# a gate between a register's D pin and the logic that drove it
proc patch_input {register master name other} {
  set inst [[ord::get_db_block] findInst $register]
  set d_pin [$inst findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set new [gate $master $name $old $other]
  $d_pin connect $new
}

proc access_qn {bit} {
  return [register_qn "u_csr.access\[$bit\]\$_DFFE_PP_"]
}

# 0x03C joins the map: an offer of that address no longer sets access_error; the offer
# states are WRITE_OFFER (001) and READ_OFFER (100), taken while core_up is set
set core_up_n [register_qn "u_csr.core_up\$_DFF_P_"]
foreach {kind state_net} [list aw [gate NOR2x1 eco_map_offer_aw [access_qn 0] $core_up_n] \
                              ar [gate NOR2x1 eco_map_offer_ar [access_qn 2] $core_up_n]] {
  set bits {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bits [buffered_input "s_axi_${kind}addr\[$bit\]"]
  }
  set ones [gate AND4x1 eco_map_${kind}_ones {*}[lrange $bits 2 5]]
  set low [gate OR4x1 eco_map_${kind}_low [lindex $bits 0] [lindex $bits 1] [lindex $bits 6] [lindex $bits 7]]
  set high [gate OR4x1 eco_map_${kind}_high {*}[lrange $bits 8 11]]
  set zeros [gate NOR2x1 eco_map_${kind}_zeros $low $high]
  if {$kind eq "aw"} {
    set state [gate AND3x1 eco_map_state_aw $state_net [access_qn 1] [access_qn 2]]
  } else {
    set state [gate AND3x1 eco_map_state_ar $state_net [access_qn 0] [access_qn 1]]
  }
  dict set hit_n $kind [gate NAND3x1 eco_map_hit_${kind}_n $ones $zeros $state]
}
set keep [gate AND2x2 eco_map_keep [dict get $hit_n aw] [dict get $hit_n ar]]
patch_input "u_csr.access_error\$_DFFE_PP_" AND2x2 eco_map_error $keep

# and an offered write to it is applied, so write_pending is set for it out of AXI reset
set axi_reset [register_qn "u_clkrst.u_axi_reset.timed_stage2_n\$_DFF_P_"]
set apply [gate NOR2x1 eco_map_apply [dict get $hit_n aw] $axi_reset]
patch_input "u_csr.write_pending\$_DFFE_PP_" OR2x2 eco_map_pending $apply

# a read of 0x03C returns the counter: in READ_FETCH (101) out of AXI reset, with no
# error, a reset seen or the core in reset, the word 0x00F ORs the counter into rdata
set read_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend read_qn [register_qn "u_csr.read_word\[$bit\]\$_DFFE_PP_"]
}
set core_reset_timed [register_qn "u_clkrst.u_core_reset.timed_stage2_n\$_DFF_P_"]
set core_release [register_qn "u_clkrst.core_release_q\[2\]\$_DFF_P_"]
set state_ok [gate AND3x1 eco_read_state [access_qn 1] [register_qn "u_csr.access_error\$_DFFE_PP_"] \
                [register_qn "u_csr.reset_seen\$_DFFE_PP_"]]
set word_high [gate AND3x1 eco_read_word_high {*}[lrange $read_qn 4 6]]
set word_top [gate AND3x1 eco_read_word_top {*}[lrange $read_qn 7 9]]
set positive [gate AND3x1 eco_read_positive $state_ok $word_high $word_top]
set bad_state [gate OR3x1 eco_read_bad_state [access_qn 0] [access_qn 2] $axi_reset]
set bad_reset [gate OR3x1 eco_read_bad_reset $core_reset_timed $core_release [lindex $read_qn 0]]
set bad_word [gate OR3x1 eco_read_bad_word {*}[lrange $read_qn 1 3]]
set negative [gate NOR3x1 eco_read_negative $bad_state $bad_reset $bad_word]
set select_n [gate NAND2x1 eco_read_select_n $positive $negative]
for {set bit 0} {$bit < 32} {incr bit} {
  set count_n [register_qn "u_csr.counter\[7\]\[$bit\]\$_DFF_P_"]
  set term [gate NOR2x1 eco_read_term_$bit $select_n $count_n]
  patch_input "u_csr.s_axi_rdata\[$bit\]\$_DFFE_PP_" OR2x2 eco_read_data_$bit $term
}
report_line $report "patched: access_error, write_pending and 32 bits of rdata, [llength $new_cells] new cells"

# each new register goes beside a released one of the same kind and shares its clock
# leaf, so that the new counter sees the clock arrivals of the ones that met timing
proc sibling {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_csr\.counter\[7\]\[(\d+)\]} $name -> bit]} {
    set found "u_csr.counter\[6\]\[$bit\]\$_DFF_P_"
  } elseif {[regexp {^u_csr\.bytes_increment\[(\d+)\]} $name -> bit]} {
    set found "u_csr.increment\[0\]\[[expr {min($bit, 2)}]\]\$_DFF_P_"
  } elseif {[regexp {^u_link_rx\.count_bytes\[(\d+)\]} $name -> bit]} {
    set found "u_link_rx.count_corrected\[[expr {min($bit, 2)}]\]\$_DFF_P_"
  } else {
    error "eco: no released register stands for $name"
  }
  set inst [[ord::get_db_block] findInst $found]
  if {$inst eq "NULL"} {
    error "eco: no register $found in the release"
  }
  return $inst
}

foreach inst $new_flops {
  set twin [sibling [$inst getName]]
  $inst setLocation {*}[$twin getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
}

# the gates at the centre of the placed cells that they connect to, nearest the placed
# ones first, then all legalized in free sites with the released cells held
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced] && ![[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting [lmap inst $new_cells {if {[$inst isPlaced]} continue; set inst}]
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set placed {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      lappend placed [list $inst {*}$centre]
    }
  }
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting [lmap inst $waiting {if {[$inst isPlaced]} continue; set inst}]
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells connect to no placed cell"
}

# then each gate again at the centre of its neighbours, until the places settle
set gates [lmap inst $new_cells {if {[lsearch -exact $new_flops $inst] >= 0} continue; set inst}]
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $gates {
    $inst setLocation {*}[neighbour_centre $inst]
  }
}
legalize_new_cells $released
set rows [lmap inst $new_flops {lindex [$inst getLocation] 1}]
report_line $report [format "placed: %d new cells, registers in y %.1f to %.1f um" [llength $new_cells] \
                       [um [tcl::mathfunc::min {*}$rows]] [um [tcl::mathfunc::max {*}$rows]]]

set leaves {}
foreach inst $new_flops {
  dict incr leaves [[[$inst findITerm CLK] getNet] getName]
}
report_line $report "clock: [llength $new_flops] registers on [dict size $leaves] leaves of core_clk, beside their twins"

# scan: the top's chains, traced from their inputs through buffers and lockup latches
proc scan_next {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [pin_name $iterm]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list element $inst]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
      lappend found [list element [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$depth < 64 && [regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_next $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_chain {port} {
  set elements {}
  set net [port_net $port]
  while {1} {
    set next [scan_next $net 0]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  return $elements
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach chain {16 17 18 19} {
  set elements [scan_chain "scan_in\[$chain\]"]
  dict set chains $chain $elements
}
report_line $report "scan: top chains of [join [lmap {chain elements} $chains {llength $elements}] {, }] registers before"

# the new registers in four runs of ten, one a chain, each put in before a register whose
# predecessor is on the core clock too, so that no run needs a lockup latch; an even run
# keeps each chain's inversion
set order [lsort -integer -index 1 [lmap inst $new_flops {list $inst [lindex [centre_of $inst] 0]}]]
set runs {}
for {set run 0} {$run < 4} {incr run} {
  lappend runs [lmap entry [lrange $order [expr {10 * $run}] [expr {10 * $run + 9}]] {lindex $entry 0}]
}
set free_chains {16 17 18 19}
foreach run $runs {
  set xs [lmap inst $run {lindex [centre_of $inst] 0}]
  set ys [lmap inst $run {lindex [centre_of $inst] 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach chain $free_chains {
    set elements [dict get $chains $chain]
    for {set index 1} {$index < [llength $elements]} {incr index} {
      set before [lindex $elements [expr {$index - 1}]]
      set after [lindex $elements $index]
      if {[clock_root [$before findITerm CLK]] ne "core_clk" || [clock_root [$after findITerm CLK]] ne "core_clk"} {
        continue
      }
      lassign [centre_of $after] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $before $after]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no place in a free chain for a run of new registers"
  }
  lassign $best distance chain before after
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]

  # from the predecessor out, each time to the nearest register left
  set source_pin [$after findITerm SI]
  set source [$source_pin getNet]
  $source_pin disconnect
  set enable [[$after findITerm SE] getNet]
  set position [centre_of $before]
  set left $run
  while {[llength $left] > 0} {
    set nearest ""
    foreach inst $left {
      lassign [centre_of $inst] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $inst $distance]
      }
    }
    set inst [lindex $nearest 0]
    set left [lsearch -all -inline -not -exact $left $inst]
    [$inst findITerm SI] connect $source
    [$inst findITerm SE] connect $enable
    set source [output_net [$inst findITerm QN]]
    set position [centre_of $inst]
  }
  $source_pin connect $source
  report_line $report "scan: ten registers into chain $chain before [$after getName]"
}
set lengths {}
foreach chain {16 17 18 19} {
  lappend lengths [llength [scan_chain "scan_in\[$chain\]"]]
}
report_line $report "scan: top chains of [join $lengths {, }] registers after"

# repair of the new paths; released cells keep their size and place, so repair can only
# add buffers or size new cells
# the hold margin lies just under zero, since at zero the repair pads every endpoint of the
# release that meets hold by a few picoseconds, hundreds of them, which the ECO has not
# touched; the repair still leaves each new path with hold met
foreach name [dict keys $released] {
  [$block findInst $name] setDoNotTouch 1
}
report_line $report "inserted: [scene_slacks]"
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin -0.1
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -sort_by_slack >> $report
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 1 -group_path_count 1 -sort_by_slack >> $report
legalize_new_cells $released
lassign [placement_changes $released] added moved resized removed
report_line $report "repaired: [scene_slacks], $added cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"

# the nets whose pins changed are routed again
set touched [touched_nets $signatures]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion $build/reports/insert_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
report_line $report "global route: [llength $touched] nets routed again, [route_overflow $congestion]"
save_stage $build insert
