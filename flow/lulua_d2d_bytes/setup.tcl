source [file dirname [info script]]/../lulua_d2d/setup.tcl

# the released top's routed database before fill
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/lulua_d2d/eco.odb"}]

# a database with both modes timed at both corners and the release's wire and layer settings
proc open_stage {database} {
  global lib_files sdc platform signal_layers clock_layers dont_use
  read_db $database
  set ::clock_tree_built 1
  define_timing $lib_files [level_modes $sdc]
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
}

# cells of the start database with their masters and places, and the status of each; the
# new cells are the ones not in it
proc released_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc write_released {released path} {
  set channel [open $path w]
  dict for {name record} $released {
    puts $channel [list $name {*}$record]
  }
  close $channel
}

proc read_released {path} {
  set released {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set released [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $released
}

# released cells hold their places while new ones are legalized
proc legalize_new_cells {released} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [lindex [dict get $released $name] 0]
    }
  }
}

# released cells that lost their place or master, and the count of new ones
proc placement_changes {released} {
  set block [ord::get_db_block]
  set moved {}
  set resized {}
  set removed {}
  dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    if {[$inst getLocation] ne [lrange $record 2 3]} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne [lindex $record 1]} {
      lappend resized $name
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $released] + [llength $removed]}]
  return [list $added $moved $resized $removed]
}

# each net's pins and the places of their cells, to find the nets that an edit touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[pin_name $iterm] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# nets whose pins changed since the signatures were taken, new nets included
proc touched_nets {before} {
  set touched {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  return $touched
}
