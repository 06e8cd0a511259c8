proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc clock_pin {iterm} {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 1
  }
  return [regexp {^(CLK|clk|wclk|rclk)$} [pin_name $iterm]]
}

# ports and block pins that a set of pins reaches, backward to drivers or forward to loads,
# through at most depth cells; clock and scan pins are not followed
proc reach {iterms direction depth} {
  set found {}
  set seen {}
  set front $iterms
  for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {($direction eq "back") == ([$bterm getIoType] eq "INPUT")} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set output [$other isOutputSignal]
        if {$direction eq "back" ? !$output : $output} {
          continue
        }
        if {[[$inst getMaster] isBlock] && $other ne $iterm} {
          lappend found [list pin [$inst getName] [pin_name $other]]
          continue
        }
        foreach step [$inst getITerms] {
          if {[$step isOutputSignal] != ($direction eq "back")
              && ![clock_pin $step] && [pin_name $step] ni {SE SI}} {
            lappend next $step
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc pins_of {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [pin_name $iterm]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# bit of a bus port or pin name, -1 for a scalar
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the buffers and inverters of the tree that a port drives
proc port_tree {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set cells {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![buffer_cell $inst] || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}

# the tree of a port that the constraints hold constant, repaired for slew and load with the
# case analysis lifted, since the timer gives a constant net no slew; the tree is dont_touch
# before and after, so that no timing repair resizes it unseen
proc repair_constant_tree {port modes} {
  foreach inst [port_tree $port] {
    $inst setDoNotTouch 0
  }
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  set_mode [lindex $modes 0]
  # the margin covers the step from global routes to the extracted wires
  repair_design -slew_margin 15
  reread_constraints $modes
  set tree [port_tree $port]
  foreach inst $tree {
    $inst setDoNotTouch 1
  }
  return [llength $tree]
}
