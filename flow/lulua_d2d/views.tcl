source [file dirname [info script]]/setup.tcl

# the partition's view in FEC_LIB is that of the same corner
set corner $::env(CORNER)
set views $build/views
file mkdir $views
set view_sdc [open_view_corner $corner $views]
set ::clock_tree_built 1
read_sdc $view_sdc

# the same constraints with every figure resolved, for a chip that lacks the helper they source
write_sdc -no_timestamp $views/$design.func.$corner.sdc
source $platform/setRC.tcl
extract_to_timer $platform/rcx_patterns.rules $views/$design.$corner.spef

write_timing_model -scene $corner -library_name ${design}_$corner $views/$design.$corner.lib

# the bridge's own timing at its ports, in ps from the edge at the clock port, as the model
# gives it: setup and hold constraints of the inputs, and the latest and earliest clock to
# output; paths that only a set_max_delay bounds are listed apart
proc write_port_timing {file} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set figures {}
  set bounded {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
      continue
    }
    foreach {check role} {max setup min hold} {
      foreach end [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          lappend bounded "$name $role"
          continue
        }
        set clock [get_full_name [[[$end target_clk_path] start_path] pin]]
        set start [lindex [get_property $end points] 0]
        set data [expr {[get_property $end arrival] - [get_property $start arrival]}]
        set margin [sta::time_sta_ui [$end margin]]
        set latency [sta::time_sta_ui [expr {[$end target_clk_delay] - [$end check_crpr]}]]
        set value [expr {$role eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
        set key "$name $role $clock"
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {check role} {max late min early} {
      foreach end [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_output_delay]} {
          lappend bounded "$name $role"
          continue
        }
        set clock [get_full_name [lindex [[$end path] pins] end]]
        set launch [sta::time_sta_ui [lindex [[$end source_clk] waveform] 0]]
        set value [expr {[get_property $end arrival] - $launch}]
        set key "$name $role $clock"
        if {![dict exists $figures $key]
            || ($role eq "late") == ($value > [dict get $figures $key])} {
          dict set figures $key $value
        }
      }
    }
  }
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel [format "%s %.2f" $key $value]
  }
  foreach line [lsort -unique $bounded] {
    puts $channel "$line bounded"
  }
  close $channel
  return [dict size $figures]
}
set count [write_port_timing $views/$design.$corner.ports]
report_line $views/views.rpt "view $corner: [scene_slacks $corner], $count port figures"

# abstract from the slow session: signal pins as the router writes them, M1 to M7
# obstructed over the whole block (the keep-out too, since the tsv field lands there), and
# the supply pins on the M8 and M9 mesh with a port for each bump
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set raw_lef $views/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set die [$block getDieArea]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    error "no M7 obstruction for the keep-out"
  }
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

  proc rect {x0 y0 x1 y1} {
    return [format "        RECT %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]]
  }

  # bumps as the drop analysis places them: in every 50 x 50 um cell, where the rail's M9
  # and M8 straps cross nearest the cell's centre, unless that is in the keep-out
  set bump_pitch [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
  set supply_pins {}
  foreach net {VDD VSS} {
    set shapes {M9 {} M8 {}}
    set upright {}
    set across {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        dict lappend shapes $layer [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M9" && [$box getDY] > [$box getDX]} {
          lappend upright [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
        } elseif {$layer eq "M8" && [$box getDX] > [$box getDY]} {
          lappend across [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDY]]
        }
      }
    }
    set across [lsort -integer -index 0 -unique $across]
    set bumps {}
    for {set column 0} {$column * $bump_pitch < [$die xMax]} {incr column} {
      for {set row 0} {$row * $bump_pitch < [$die yMax]} {incr row} {
        set centre_x [expr {($column + 0.5) * $bump_pitch}]
        set centre_y [expr {($row + 0.5) * $bump_pitch}]
        set rows {}
        foreach strap $across {
          lassign $strap y height
          if {$y >= $row * $bump_pitch && $y < ($row + 1) * $bump_pitch} {
            lappend rows [list [expr {abs($y - $centre_y)}] $y $height]
          }
        }
        if {$rows eq ""} {
          continue
        }
        lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $rows]] 0] -> y height
        set columns {}
        foreach strap $upright {
          lassign $strap x low high width
          if {$x >= $column * $bump_pitch && $x < ($column + 1) * $bump_pitch && $low <= $y && $y <= $high} {
            lappend columns [list [expr {abs($x - $centre_x)}] $x $width]
          }
        }
        if {$columns eq ""} {
          continue
        }
        lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $columns]] 0] -> x width
        if {$x >= $keep_x0 && $x <= $keep_x1 && $y >= $keep_y0 && $y <= $keep_y1} {
          continue
        }
        lappend bumps [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      }
    }

    lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" \
      "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT"
    foreach layer {M9 M8} {
      lappend supply_pins "      LAYER $layer ;" {*}[dict get $shapes $layer]
    }
    lappend supply_pins "    END"
    foreach bump $bumps {
      lappend supply_pins "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;" [rect {*}$bump] "    END"
    }
    lappend supply_pins "  END $net"
    report_line $views/views.rpt "abstract: $net [llength [dict get $shapes M9]] M9 and [llength [dict get $shapes M8]] M8 shapes, [llength $bumps] bumps"
  }

  # the router's supply pins are only the ends of the straps, and its obstructions cover
  # M8 and M9 whole
  set channel [open $raw_lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set obstructed {}
  set output {}
  set skip ""
  foreach line $lines {
    if {$skip ne ""} {
      if {[string trim $line] eq $skip} {
        set skip ""
      } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend obstructed $layer
      }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
      set skip "END $net"
    } elseif {[string trim $line] eq "OBS"} {
      set skip "END"
    } elseif {$line eq "END $design"} {
      lappend output {*}$supply_pins "  OBS"
      foreach layer $obstructed {
        if {$layer in {M8 M9}} {
          continue
        }
        lappend output "    LAYER $layer ;" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      }
      lappend output "  END" $line
    } else {
      lappend output $line
    }
  }
  set channel [open $views/$design.lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  file delete $raw_lef
  report_line $views/views.rpt [format "abstract: obstructions over the block on %s, keep-out %.3f %.3f %.3f %.3f" \
    [join [lsearch -all -inline -not -regexp $obstructed {^M[89]$}] " "] [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]
}
