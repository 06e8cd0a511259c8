set passed 0
set failed 0

proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc rect_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rect_um [$object getBBox]]
}

proc centre_x {object} {
  lassign [box_of $object] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2}]
}

# {layer x1 y1 x2 y2} of a port's first pin shape
proc port_shape {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# registers from a scan output back to its input: {registers lockups blocks} or an error
proc trace_chain {out_port in_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $out_port] getNet]
  set registers {}
  set lockups 0
  set blocks {}
  while {1} {
    if {$net eq "NULL"} {
      error "$out_port: open scan path"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "$out_port: undriven net [$net getName]"
    }
    if {[lindex $driver 0] eq "port"} {
      set name [[lindex $driver 1] getName]
      if {$name ne $in_port} {
        error "$out_port: chain starts at $name"
      }
      return [list [lreverse $registers] $lockups $blocks]
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [list $inst [pin_name $iterm]]
      set net [[$inst findITerm [string map {scan_out scan_in} [pin_name $iterm]]] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} $master]} {
      lappend registers $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^DLL} $master]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^DFFASR} $master] && [scan_muxed $inst]} {
      lappend registers $inst
      set net [[[$block findInst "[$inst getName]_scan_mux"] findITerm B1] getNet]
    } else {
      error "$out_port: chain broken at [$inst getName] ($master)"
    }
  }
}

# the port that a pin's net starts from, through buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [[lindex $driver 1] getName]
    }
    set inst [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc check_scan {in_ports out_ports top_chains} {
  set block [ord::get_db_block]
  set expected {}
  foreach element [scan_elements] {
    dict set expected [[lindex $element 0] getName] 0
  }
  check "every register scanned" [expr {[llength [unscanned_flops]] == 0}] \
    "[llength [unscanned_flops]] flops without scan, such as [lindex [unscanned_flops] 0]"

  set lengths {}
  set problems {}
  foreach in $in_ports out $out_ports {
    if {[catch {trace_chain $out $in} chain]} {
      lappend problems $chain
      continue
    }
    lassign $chain registers lockups blocks
    if {$in in $top_chains} {
      lappend lengths [llength $registers]
      if {[llength $blocks] > 0} {
        lappend problems "$out passes through a partition"
      }
      if {[string match *sync_stage1* [[lindex $registers end] getName]]} {
        lappend problems "$out ends on [[lindex $registers end] getName]"
      }
    } elseif {[llength $blocks] != 1 || [llength $registers] > 0} {
      lappend problems "$out does not pass straight through one partition"
    } else {
      lappend lengths pass
    }
    foreach register $registers {
      set name [$register getName]
      if {![dict exists $expected $name]} {
        lappend problems "$name is in a chain but no scan register"
      } elseif {[dict get $expected $name]} {
        lappend problems "$name is in two chains"
      } else {
        dict set expected $name 1
      }
    }
  }
  set missing {}
  dict for {name seen} $expected {
    if {!$seen} {
      lappend missing $name
    }
  }
  check "scan chains traced" [expr {[llength $problems] == 0}] [lrange $problems 0 4]
  check "every scan register in a chain" [expr {[llength $missing] == 0}] \
    "[llength $missing] left out, such as [lindex $missing 0]"
  set own [lsearch -all -inline -not $lengths pass]
  check "chains of similar length" \
    [expr {[llength $own] > 0 && [tcl::mathfunc::max {*}$own] <= 1.1 * [tcl::mathfunc::min {*}$own]}] "lengths $own"

  set wrong 0
  foreach element [scan_elements] {
    set inst [lindex $element 0]
    set pin [expr {[regexp {^SDF} [[$inst getMaster] getName]] ? [$inst findITerm SE]
                   : [[$block findInst "[$inst getName]_scan_mux"] findITerm B2]}]
    if {[source_port $pin] ne "scan_en"} {
      incr wrong
    }
  }
  check "scan enables from scan_en" [expr {$wrong == 0}] "$wrong registers"
  set loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  check "scan_en buffered" [expr {$loads <= 32}] "the port drives $loads pins"
}

if {[catch {
  # a bad case names its own level
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
  if {[info exists ::env(CASE)]} {
    set channel [open $::env(CASE)]
    regexp {set case_level (\w+)} [read $channel] -> level
    close $channel
  }
  if {$level ni {lulua_fec lulua_d2d}} {
    error "LEVEL must be lulua_fec or lulua_d2d"
  }
  source flow/$level/setup.tcl
  set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/place.def"}]
  foreach file [concat $lef_files $def] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
    if {$case_level ne $design} {
      error "$::env(CASE) is a case for $case_level"
    }
  }
  set block [ord::get_db_block]
  set die [rect_um [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set top_level [lindex [split $signal_layers -] 1]

  # supplies
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]
      }
    }
  }
  check "supply pins connected" [expr {[llength $open] == 0}] "[llength $open] pins, such as on [lindex $open 0]"

  # routing layers
  set levels {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set levels [layer_level [lindex [port_shape [$bterm getName]] 0]] 1
    }
  }
  check "signal layers" [expr {$top_level eq ($design eq "lulua_fec" ? "M6" : "M7")}] "top layer $top_level"
  check "pins under the top signal layer" [expr {[tcl::mathfunc::max {*}[dict keys $levels]] <= [layer_level $top_level]}] \
    "pins on levels [dict keys $levels]"

  if {$design eq "lulua_fec"} {
    # utilization and deskew srams
    set core [rect_um [$block getCoreArea]]
    lassign $core core_x1 core_y1 core_x2 core_y2
    check "utilization 54 %" [expr {abs([utilization] - 54.0) <= 4.0}] [format "%.1f %%" [utilization]]
    set srams [macros_of fakeregfile_64x64]
    check "four deskew srams" [expr {[llength $srams] == 4}] "[llength $srams] found"
    set quarter [expr {($core_x2 - $core_x1) / 4}]
    foreach sram $srams {
      set lanes {}
      foreach hit [reach [pins_of $sram wdata_in*] back 6] {
        if {[string match {phy_rx_data\[*} [lindex $hit 1]]} {
          lappend lanes [expr {[bit_index [lindex $hit 1]] / 16}]
        }
      }
      set k [expr {[llength $lanes] ? int([median $lanes]) / 4 : -1}]
      set x [centre_x $sram]
      lassign [box_of $sram] x1 y1 x2 y2
      check "sram over lanes [expr {4 * $k}] to [expr {4 * $k + 3}]" \
        [expr {$k >= 0 && $x > $core_x1 + $k * $quarter && $x < $core_x1 + ($k + 1) * $quarter
               && $y2 < ($core_y1 + $core_y2) / 2}] "[$sram getName] at $x1 $y1"
      check "sram not rotated" [expr {[$sram getOrient] in {R0 MY MX R180}}] "[$sram getName] [$sram getOrient]"
    }

    # pin sides: lanes on the south edge in order, the link pins in the middle of the north edge
    set zone [list [expr {$die_x1 + 20.0}] [expr {$die_x2 - 20.0}]]
    set wrong {}
    set lane_x {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [port_shape $name] layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      if {[regexp {^phy_(tx|rx)_data\[(\d+)\]$} $name -> side bit] || $name in {rx_clk rx_rst_n}} {
        if {$y1 > $die_y1} {
          lappend wrong "$name off the south edge"
        }
        if {[info exists bit]} {
          dict lappend lane_x [expr {$bit / 16}] $x
          unset bit
        } else {
          dict lappend lane_x clock $x
        }
      } elseif {$y2 < $die_y2 || $x < [lindex $zone 0] || $x > [lindex $zone 1]} {
        lappend wrong "$name outside the north pin zone"
      }
    }
    check "pin sides" [expr {[llength $wrong] == 0}] [lrange $wrong 0 4]
    set order {}
    for {set lane 0} {$lane < 15} {incr lane} {
      if {[tcl::mathfunc::max {*}[dict get $lane_x $lane]] >= [tcl::mathfunc::min {*}[dict get $lane_x [expr {$lane + 1}]]]} {
        lappend order "lane $lane overlaps lane [expr {$lane + 1}]"
      }
    }
    foreach x [dict get $lane_x clock] {
      if {$x < [tcl::mathfunc::max {*}[dict get $lane_x 7]] || $x > [tcl::mathfunc::min {*}[dict get $lane_x 8]]} {
        lappend order "receive clock or reset not between lanes 7 and 8"
      }
    }
    check "lane order" [expr {[llength $order] == 0}] $order
    set supply {}
    foreach name {VDD VSS} {
      foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
          dict set supply [[$box getTechLayer] getName] 1
        }
      }
    }
    check "supply pins on M6" [expr {[dict keys $supply] eq $supply_pin_layer && $supply_pin_layer eq "M6"}] \
      "on [dict keys $supply]"

    check_scan [bus_bits scan_in 0 3] [bus_bits scan_out 0 3] [bus_bits scan_in 0 3]
  } else {
    check "die about twice as wide as tall" \
      [expr {abs(($die_x2 - $die_x1) / ($die_y2 - $die_y1) - 2.0) <= 0.2}] "$die"
    check "M8 and M9 for power" [expr {$power_layers eq {M8 M9}}] "$power_layers"

    # partitions in a row on the south edge, over their phy pins
    set partitions [find_partitions]
    set row {}
    dict for {module inst} $partitions {
      lappend row [concat [box_of $inst] [$inst getOrient]]
    }
    set problems {}
    foreach this [lrange $row 0 end-1] next [lrange $row 1 end] {
      set channel [expr {[lindex $next 0] - [lindex $this 2]}]
      if {$channel <= 0 || $channel > 12.0 + 1e-6} {
        lappend problems "channel of $channel um"
      }
      if {[lindex $this 1] != [lindex $next 1] || [lindex $this 4] ne [lindex $next 4]} {
        lappend problems "partitions not in one row with one orientation"
      }
    }
    if {[lindex $row 0 1] - $die_y1 > 5.0} {
      lappend problems "row [lindex $row 0 1] um above the south edge"
    }
    check "partition row" [expr {[llength $problems] == 0}] $problems
    set row_top [lindex $row 0 3]

    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [port_shape $name] layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      if {[regexp {^phy(\d)_} $name -> module]} {
        set span [lindex $row $module]
        if {$y1 > $die_y1 || $x < [lindex $span 0] || $x > [lindex $span 2]} {
          lappend wrong "$name not on the south edge under partition $module"
        }
      } elseif {[regexp {^fab_(tx|rx)_data\[(\d+)\]$} $name -> side bit]} {
        set span [lindex $row [expr {$bit / 240}]]
        if {$y2 < $die_y2 || $x < [lindex $span 0] || $x > [lindex $span 2]} {
          lappend wrong "$name not on the north edge over partition [expr {$bit / 240}]"
        }
      } elseif {$y2 < $die_y2} {
        lappend wrong "$name off the north edge"
      }
    }
    check "pin sides" [expr {[llength $wrong] == 0}] [lrange $wrong 0 4]
    set order {}
    for {set module 0} {$module < 4} {incr module} {
      for {set lane 0} {$lane < 15} {incr lane} {
        set west [lindex [port_shape "phy${module}_tx_data\[[expr {16 * $lane + 15}]\]"] 1]
        set east [lindex [port_shape "phy${module}_tx_data\[[expr {16 * $lane + 16}]\]"] 1]
        if {$west eq "" || $east eq "" || $west >= $east} {
          lappend order "phy$module lane $lane"
        }
      }
    }
    check "lane order" [expr {[llength $order] == 0}] [lrange $order 0 4]

    # keep-out over channel 0, closed to cells and to M1 to M7
    set centre [expr {([lindex $row 0 2] + [lindex $row 1 0]) / 2}]
    set keepout [list [expr {$centre - 20.0}] $row_top [expr {$centre + 20.0}] [expr {$row_top + 40.0}]]
    set found 0
    foreach blockage [$block getBlockages] {
      set box [box_of $blockage]
      if {![$blockage isSoft] && [lmap a $box b $keepout {expr {abs($a - $b) <= 0.01}}] eq {1 1 1 1}} {
        set found 1
      }
    }
    check "keep-out placement blockage" $found "none at $keepout"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [box_of $obstruction]
      if {[lmap a $box b $keepout {expr {abs($a - $b) <= 0.01}}] eq {1 1 1 1}} {
        lappend layers [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    check "keep-out routing blockages" [expr {[lsort $layers] eq {M1 M2 M3 M4 M5 M6 M7}}] "on [lsort $layers]"
    set inside {}
    foreach inst [$block getInsts] {
      lassign [box_of $inst] x1 y1 x2 y2
      if {$x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]} {
        lappend inside [$inst getName]
      }
    }
    check "keep-out free of cells" [expr {[llength $inside] == 0}] "[llength $inside] cells, such as [lindex $inside 0]"

    # replay srams over their partitions, pins facing the channel between them, clear of the keep-out
    set module_of {}
    dict for {module inst} $partitions {
      dict set module_of [$inst getName] $module
    }
    set pairs {}
    foreach sram [macros_of fakeram_256x128] {
      set modules {}
      foreach hit [reach [pins_of $sram rd_out*] forward 8] {
        if {[lindex $hit 0] eq "pin" && [string match {lk_tx_data\[*} [lindex $hit 2]]} {
          lappend modules [dict get $module_of [lindex $hit 1]]
        }
      }
      dict lappend pairs [expr {[llength $modules] ? [median $modules] : -1}] $sram
    }
    for {set module 0} {$module < 4} {incr module} {
      set members [expr {[dict exists $pairs $module] ? [dict get $pairs $module] : {}}]
      set ok [expr {[llength $members] == 2}]
      if {$ok} {
        lassign [lsort -command {apply {{a b} {expr {[centre_x $a] < [centre_x $b] ? -1 : 1}}}} $members] west east
        set span [lindex $row $module]
        foreach sram $members {
          lassign [box_of $sram] x1 y1 x2 y2
          if {$x1 < [lindex $span 0] || $x2 > [lindex $span 2] || ($x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0])} {
            set ok 0
          }
        }
        set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
      }
      check "replay srams over partition $module" $ok "[llength $members] srams, or off its span or in the keep-out columns"
      check "replay sram pair $module faces its channel" [expr {$ok && $facing}] "orientations [lmap sram $members {$sram getOrient}]"
    }

    set own [bus_bits scan_in 16 19]
    check_scan [bus_bits scan_in 0 19] [bus_bits scan_out 0 19] $own
  }
} message]} {
  check "floorplan check ran" 0 $message
}
finish
