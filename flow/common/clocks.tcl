proc buffer_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# nets of a clock tree below a root net, through buffers and inverters, that drive
# register clock pins: {net driver_x driver_y ...}
proc clock_leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[buffer_cell $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[clock_pin $iterm] && ![[$inst getMaster] isBlock]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lassign [net_driver $net] kind driver
        if {$kind eq "pin"} {
          set box [[$driver getInst] getBBox]
          lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    set front $next
  }
  return $leaves
}

# macro clock pins leave the net before the tree is built and join the nearest leaf
# of the register tree afterwards: {iterm root_net ...}; where a clock gate of its own
# drives the pin, the gate's clock pin goes instead
proc detach_clock_pins {masters pins} {
  set detached {}
  foreach master $masters {
    foreach inst [macros_of $master] {
      foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {[lindex $driver 0] eq "pin" && [regexp {^ICG} [[[[lindex $driver 1] getInst] getMaster] getName]]} {
          set iterm [[[lindex $driver 1] getInst] findITerm CLK]
        }
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# each detached pin gets a buffer of its own beside it, fed from the net above the
# nearest leaf, so that it sits at leaf level and its load slows no register; a clock
# gate's pin joins that net itself
proc attach_clock_pins {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set dbu [$block getDbUnitsPerMicron]
  set joined {}
  foreach entry $detached {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 0
    foreach leaf [clock_leaf_nets $root] {
      set length [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$best eq "" || $length < $distance} {
        set best [lindex $leaf 0]
        set distance $length
      }
    }
    set feed $root
    if {$best ne ""} {
      set leaf_driver [[lindex [net_driver $best] 1] getInst]
      set feed [[$leaf_driver findITerm A] getNet]
    }
    # a macro's own clock gate is a buffer already: it joins the feed itself, and
    # balance_macro_gates moves it to the level that its delay asks for
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $feed
      lappend joined "[[$iterm getInst] getName]/[pin_name $iterm] on [$feed getName]"
      continue
    }
    set name "clkbuf_[[$iterm getInst] getName]_[pin_name $iterm]"
    set buffer [odb::dbInst_create $block $master [string map {. _ / _} $name]]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + $dbu}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend joined "[[$iterm getInst] getName]/[pin_name $iterm] from [$feed getName]"
  }
  return $joined
}

# the clock gates among detached clock pins' instances
proc detached_gates {detached} {
  set gates {}
  foreach entry $detached {
    set inst [[lindex $entry 0] getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# rising arrival at a pin in one scene, midway between early and late, and its clock
proc pin_arrival {pin scene} {
  set text [with_output_to_variable report [list report_arrival -scene $scene $pin]]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    return [list [expr {($early + $late) / 2}] $clock]
  }
  return {}
}

# a macro's clock gate, joined to the feed of the nearest leaf, adds its own delay with the
# macro's pin behind it; each gate moves to the net on the way up to the root whose
# arrival plus that delay comes nearest the mean of its clock's registers (from the feed,
# the partition's read clocks came 53 ps after that mean, and its timing view carried
# the lateness to the top's tree; one level up without a look at the times, a replay SRAM
# at the top came 180 ps early)
proc balance_macro_gates {gates scene} {
  set lines {}
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set at_clock [pin_arrival [get_pins [$inst getName]/CLK] $scene]
    set at_output [pin_arrival [get_pins [$inst getName]/GCLK] $scene]
    if {$at_clock eq "" || $at_output eq ""} {
      error "balance_macro_gates: no arrival at [$inst getName]"
    }
    lassign $at_clock clock_time clock
    set delay [expr {[lindex $at_output 0] - $clock_time}]
    lassign [split [lindex [clock_spread $clock $scene] 2] /] - target -
    set best [$clock_pin getNet]
    set best_error [expr {abs($clock_time + $delay - $target)}]
    set net $best
    for {set step 0} {$step < 32} {incr step} {
      set driver [net_driver $net]
      if {[lindex $driver 0] ne "pin"} {
        break
      }
      set buffer [[lindex $driver 1] getInst]
      if {![regexp {^(BUF|CKBUF)} [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
      set upper [net_driver $net]
      if {[lindex $upper 0] eq "pin"} {
        set source [pin_arrival [get_pins [[[lindex $upper 1] getInst] getName]/[pin_name [lindex $upper 1]]] $scene]
      } else {
        set source [pin_arrival [get_ports [[lindex $upper 1] getName]] $scene]
      }
      if {$source eq ""} {
        break
      }
      set error [expr {abs([lindex $source 0] + $delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    lappend lines [format "%s on %s, gate %.0f ps, %.0f ps from the mean of %s" \
                     [$inst getName] [$best getName] $delay $best_error $clock]
  }
  return $lines
}

# least, mean and largest arrival of a clock's rising edge at register clock pins in one
# scene, midway between early and late, in ps; macros are left out
proc clock_spread {clock scene} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set text [with_output_to_variable report [list report_arrival -scene $scene $pin]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    return "$clock $scene none"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%s %s %.0f/%.0f/%.0f" $clock $scene [lindex $sorted 0] $mean [lindex $sorted end]]
}
