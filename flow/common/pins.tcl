# x positions of a layer's tracks, in database units
proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [[$block findTrackGrid $layer] getGridX]
}

# places ports on the north or south edge from west to east, evenly from x_from to x_to (um),
# each on a free track of the layer
proc place_pin_row {names edge x_from x_to layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set tracks [track_positions $layer_name]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1.0) : 0.0}]
  set index 0
  set last -1
  set track 0
  foreach name $names {
    set x [expr {round(($x_from + $index * $step) * $dbu)}]
    while {$track < [llength $tracks] - 1
           && abs([lindex $tracks [expr {$track + 1}]] - $x) <= abs([lindex $tracks $track] - $x)} {
      incr track
    }
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    if {$track >= [llength $tracks]} {
      error "place_pin_row: no free track for $name on $layer_name"
    }
    set last $track
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double([lindex $tracks $track]) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
    incr index
  }
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# bits of two buses in turn: a0 b0 a1 b1 ...
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend names $a
    }
    if {$b ne ""} {
      lappend names $b
    }
  }
  return $names
}
