set handoff $::env(HANDOFF)
set check_dir $handoff/check
set platform $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# pins of a Liberty model, for the count of the abstract's signal pins
proc liberty_pins {file} {
  set channel [open $file]
  set count [regexp -all {\n\s*pin\("} [read $channel]]
  close $channel
  return $count
}

# area covered by a few rectangles, overlaps counted once
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
  set sum 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set sum [expr {$sum + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  return $sum
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff/lulua_fec.lef

# a bad case may hand over a changed copy of the bridge's abstract
set bridge_lef $handoff/lulua_d2d.lef
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
read_lef $bridge_lef
set db [ord::get_db]

# both abstracts
foreach {name library} {lulua_d2d lulua_d2d.slow.lib lulua_fec lulua_fec.slow.lib} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    result "$name abstract" 0 "no macro $name"
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set expected [liberty_pins $handoff/$library]
  result "$name abstract" [expr {[$master getType] eq "BLOCK" && $signals == $expected}] \
    [format "class %s, %.3f x %.3f um, %d signal pins, %d in its model" [$master getType] \
      [um [$master getWidth]] [um [$master getHeight]] $signals $expected]
}

# the bridge's supply pins: straps on M8 and M9, and one port a bump
set bridge [$db findMaster lulua_d2d]
set width [$bridge getWidth]
set height [$bridge getHeight]
foreach net {VDD VSS} {
  set mterm [$bridge findMTerm $net]
  if {$mterm eq "NULL"} {
    result "$net pin" 0 "no pin"
    continue
  }
  set layers {}
  set ports [$mterm getMPins]
  foreach port $ports {
    foreach box [$port getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  set bumps [expr {[llength $ports] - 1}]
  result "$net pin" [expr {[dict exists $layers M8] && [dict exists $layers M9] && $bumps > 0
                           && [lsort [dict keys $layers]] eq {M8 M9}}] \
    "shapes by layer $layers, $bumps bump ports"
}

# obstructions: M1 to M7 over the whole block, the keep-out included, nothing on M8 and M9
set covered {}
foreach box [$bridge getObstructions] {
  dict lappend covered [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set area [expr {double($width) * $height}]
set openings {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : {}}]
  dict set openings $layer [format %.1f [expr {($area - [union_area $rects]) / 1e6}]]
}
set sizes [lsort -unique [dict values $openings]]
result "obstructions" [expr {$sizes eq "0.0" && ![dict exists $covered M8] && ![dict exists $covered M9]}] \
  "open um2 by layer: $openings, layers obstructed: [lsort [dict keys $covered]]"

# a chip floorplan with one bridge at each die-to-die port, on the south and the north edge,
# each with its own south edge towards its port
file mkdir $check_dir
set netlist [open $check_dir/chiplet.v w]
puts $netlist "module chiplet ();\n  lulua_d2d u_bridge0 ();\n  lulua_d2d u_bridge1 ();\nendmodule"
close $netlist
read_verilog $check_dir/chiplet.v
link_design chiplet
set margin 50.0
set die_width [expr {[um $width] + 2 * $margin}]
set die_height [expr {2 * [um $height] + 4 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_bridge0 -location [list $margin $margin] -orientation R0
place_macro -macro_name u_bridge1 -location [list $margin [expr {$die_height - $margin - [um $height]}]] \
  -orientation R180

set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach name {u_bridge0 u_bridge1} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # the PHY pins are on the block's own south edge, so they must be in the half next to the port
  set phy_y {}
  foreach iterm [$inst getITerms] {
    if {[string match phy0_tx_data* [[$iterm getMTerm] getName]]} {
      lappend phy_y [lindex [$iterm getAvgXY] 2]
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [expr {[llength $phy_y] > 0}]
  foreach y $phy_y {
    if {[$inst getOrient] eq "R0" ? $y > $centre : $y < $centre} {
      set nearest 0
    }
  }
  result "$name placed" [expr {[$inst isPlaced] && $inside && $nearest}] \
    [format "%s at %.3f %.3f, inside the die: %s, PHY pins towards the die edge: %s" [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [expr {$inside ? "yes" : "no"}] [expr {$nearest ? "yes" : "no"}]]
}
lassign $boxes first second
result "bridges apart" [expr {[lindex $first 3] <= [lindex $second 1] || [lindex $second 3] <= [lindex $first 1]}] \
  [format "die %.3f x %.3f um" [um [$die xMax]] [um [$die yMax]]]
write_def $check_dir/chiplet.def

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
