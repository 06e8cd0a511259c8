proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# standard cells and macros in the core over its area, as the utilization target counts it;
# taps and other physical cells are left out, and so are blocks outside the core; a box
# {x0 y0 x1 y1} in database units narrows the count to a part of the core
proc utilization {{area ""}} {
  set block [ord::get_db_block]
  if {$area eq ""} {
    set core [$block getCoreArea]
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  lassign $area x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
        || [$inst isPlaced] && ([$box yMin] >= $y1 || [$box yMax] <= $y0
        || [$box xMin] >= $x1 || [$box xMax] <= $x0)} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
}

proc master_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  return $counts
}

proc save_stage {build stage} {
  file mkdir $build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# ports that no step has placed
proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc report_line {file line {mode append}} {
  file mkdir [file dirname $file]
  set channel [open $file [expr {$mode eq "new" ? "w" : "a"}]]
  puts $channel $line
  close $channel
  puts $line
}

# edges over capacity and tracks over, from a congestion report of global_route
proc route_overflow {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $channel
  }
  return "$edges gcell edges over capacity by $tracks tracks"
}
