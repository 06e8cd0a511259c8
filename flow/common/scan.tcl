# new cell in place of an old one, with pins moved over by name: {old new old new ...}
proc replace_cell {inst master pin_map} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set cell [odb::dbInst_create $block $master "${name}_scan_new"]
  foreach {old new} $pin_map {
    set net [[$inst findITerm $old] getNet]
    if {$net ne "NULL"} {
      [$cell findITerm $new] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $cell rename $name
  return $cell
}

proc add_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [add_net "[[$iterm getInst] getName]_[pin_name $iterm]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [add_net $port]
    $bterm connect $net
  }
  return $net
}

# what scan does to a cell: {swap SCAN}, {invert SCAN INVERTER} for a flop with Q, {mux MUX
# INVERTER} for a flop with an asynchronous set or reset, which has no scan twin in the kit;
# empty for other cells
proc scan_plan {master_name} {
  if {[regexp {^DFF([HL])QN(x[123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return [list swap SDF${edge}${drive}_$suffix]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    return [list invert SDF${edge}x4_$suffix INVx1_$suffix]
  }
  if {[regexp {^DFFASRHQN.*_(ASAP7_75t_\w+)$} $master_name -> suffix]} {
    return [list mux AO22x1_$suffix INVx1_$suffix]
  }
  return {}
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# area that scan_swap will add, in um2
proc scan_area_growth {} {
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set plan [scan_plan $name]
    if {[lindex $plan 0] in {swap invert}} {
      set growth [expr {$growth - [master_area $name]}]
    }
    foreach cell [lrange $plan 1 end] {
      set growth [expr {$growth + [master_area $cell]}]
    }
  }
  return $growth
}

proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set muxed 0
  foreach inst [$block getInsts] {
    lassign [scan_plan [[$inst getMaster] getName]] kind scan inverter
    set name [$inst getName]
    switch $kind {
      swap {
        set cell [replace_cell $inst [$db findMaster $scan] {CLK CLK D D QN QN}]
        [$cell findITerm SE] connect $enable
        incr swapped
      }
      invert {
        # the scan flops have only QN, so D is inverted to keep Q's value
        set data [[$inst findITerm D] getNet]
        set cell [replace_cell $inst [$db findMaster $scan] {CLK CLK Q QN}]
        set gate [add_cell $inverter "${name}_scan_inv"]
        set data_n [add_net "${name}_scan_d"]
        [$gate findITerm A] connect $data
        [$gate findITerm Y] connect $data_n
        [$cell findITerm D] connect $data_n
        [$cell findITerm SE] connect $enable
        incr swapped
      }
      mux {
        set d_pin [$inst findITerm D]
        set data [$d_pin getNet]
        $d_pin disconnect
        set mux [add_cell $scan "${name}_scan_mux"]
        set gate [add_cell $inverter "${name}_scan_en_n"]
        set enable_n [add_net "${name}_scan_enable_n"]
        set mux_out [add_net "${name}_scan_d"]
        [$gate findITerm A] connect $enable
        [$gate findITerm Y] connect $enable_n
        if {$data ne "NULL"} {
          [$mux findITerm A1] connect $data
        }
        [$mux findITerm A2] connect $enable_n
        [$mux findITerm B2] connect $enable
        [$mux findITerm Y] connect $mux_out
        $d_pin connect $mux_out
        incr muxed
      }
    }
  }
  return [list $swapped $muxed]
}

# clock gates that synthesis made from register enables come with their test enable tied
# low; it joins the scan enable, so that shift clocks every register behind them, and tie
# cells left without a load go; returns the count of gates
proc gate_test_enables {enable_port} {
  set enable [port_net $enable_port]
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [lindex $driver 0] ne "pin"
        || ![regexp {^TIELO} [[[[lindex $driver 1] getInst] getMaster] getName]]} {
      error "clock gate [$inst getName]: test enable is not tied low"
    }
    $pin disconnect
    $pin connect $enable
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex $driver 1] getInst]
      odb::dbNet_destroy $net
    }
    incr gates
  }
  return $gates
}

# flops that no scan cell replaced
proc unscanned_flops {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![scan_muxed $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc scan_muxed {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {[lindex $driver 0] eq "pin"
                && [[[lindex $driver 1] getInst] getName] eq "[$inst getName]_scan_mux"}]
}

# the net where a flop's clock starts: a port, or the output of a cell other than a
# buffer, an inverter or a clock gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[lindex $driver 0] eq "port"} {
      return [[lindex $driver 1] getName]
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# {inst scan_input scan_output clock_pin domain x y} of every scanned register; spare flops
# stay out of the chains
proc scan_elements {} {
  set elements {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    } elseif {[regexp {^SDF} $master]} {
      set input [$inst findITerm SI]
    } elseif {[regexp {^DFFASR} $master] && [scan_muxed $inst]} {
      set input [[[ord::get_db_block] findInst "[$inst getName]_scan_mux"] findITerm B1]
    } else {
      continue
    }
    set clock [$inst findITerm CLK]
    set box [$inst getBBox]
    lappend elements [list $inst $input [$inst findITerm QN] $clock [clock_root $clock] \
                        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $elements
}

# centre of the pins of some ports, in database units
proc port_centre {ports} {
  set x 0.0
  set y 0.0
  foreach port $ports {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $ports]}] [expr {$y / [llength $ports]}]]
}

proc bearing {element centre} {
  return [expr {atan2([lindex $element 6] - [lindex $centre 1], [lindex $element 5] - [lindex $centre 0])}]
}

# rings of the given width around a centre, taken outwards or inwards, each ring swept
# by bearing in the other direction from the one before
proc rings {elements centre width outward} {
  set rings {}
  foreach element $elements {
    set distance [expr {hypot([lindex $element 5] - [lindex $centre 0], [lindex $element 6] - [lindex $centre 1])}]
    dict lappend rings [expr {int($distance / $width)}] [list [bearing $element $centre] $element]
  }
  set order {}
  set forward 1
  foreach ring [lsort -integer [expr {$outward ? "-increasing" : "-decreasing"}] [dict keys $rings]] {
    set sorted [lsort -real -index 0 [dict get $rings $ring]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# rings for each clock net in turn, so that a chain changes between gated trees only a
# few times; the net with the register nearest the centre comes first outwards and last
# inwards, and a sparse net gets rings as wide as the spacing of its registers
proc gated_rings {elements centre width outward} {
  set groups {}
  foreach element $elements {
    dict lappend groups [[[lindex $element 3] getNet] getName] $element
  }
  set ranked {}
  dict for {net members} $groups {
    set xs [lmap element $members {lindex $element 5}]
    set ys [lmap element $members {lindex $element 6}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set nearest [tcl::mathfunc::min {*}[lmap element $members {
      expr {hypot([lindex $element 5] - [lindex $centre 0], [lindex $element 6] - [lindex $centre 1])}}]]
    lappend ranked [list $nearest [expr {max($width, sqrt($area / [llength $members]))}] $members]
  }
  set order {}
  foreach entry [lsort -real [expr {$outward ? "-increasing" : "-decreasing"}] -index 0 $ranked] {
    lappend order {*}[rings [lindex $entry 2] $centre [lindex $entry 1] $outward]
  }
  return $order
}

proc place_near {inst element} {
  $inst setLocation [lindex $element 5] [lindex $element 6]
  $inst setPlacementStatus PLACED
}

# chains by location around the scan pins: every clock domain is cut by bearing from the
# pins into equal sectors, one a chain; each chain runs out from the pins through its share
# of the smaller domains and back in through the largest one, so that it starts and ends
# near its pins with one change of clock at most; with by_gate, the registers behind each
# clock gate stay together
proc scan_stitch {in_ports out_ports row_height {by_gate 0}} {
  set block [ord::get_db_block]
  set width [expr {$row_height * [$block getDbUnitsPerMicron]}]
  set centre [port_centre [concat $in_ports $out_ports]]
  set count [llength $in_ports]
  set domains {}
  foreach element [scan_elements] {
    dict lappend domains [lindex $element 4] $element
  }
  set sizes {}
  dict for {name members} $domains {
    lappend sizes [list $name [llength $members]]
  }
  set order [lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}]

  set chains [lrepeat $count {}]
  foreach domain $order {
    set bearings [lmap element [dict get $domains $domain] {list [bearing $element $centre] $element}]
    set members [lmap entry [lsort -real -index 0 $bearings] {lindex $entry 1}]
    set total [llength $members]
    set last [expr {$domain eq [lindex $order end]}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set sector [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set sweep [expr {$by_gate ? "gated_rings" : "rings"}]
      if {!$last} {
        set part [$sweep $sector $centre $width 1]
      } elseif {[llength [lindex $chains $chain]] > 0} {
        set part [$sweep $sector $centre $width 0]
      } else {
        # a chain in one domain goes out on one half of its sector and back on the other
        set half [expr {[llength $sector] / 2}]
        set part [concat [$sweep [lrange $sector 0 [expr {$half - 1}]] $centre $width 1] \
                    [$sweep [lrange $sector $half end] $centre $width 0]]
      }
      lset chains $chain [concat [lindex $chains $chain] $part]
    }
  }

  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set elements [lindex $chains $chain]

    # no chain may end on the first stage of a synchronizer
    set last [expr {[llength $elements] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![string match *sync_stage1* [[lindex $elements $index 0] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set moved [lindex $elements $index]
      set elements [linsert [lreplace $elements $index $index] end $moved]
    }

    set source [port_net [lindex $in_ports $chain]]
    set previous ""
    foreach element $elements {
      if {$previous ne "" && [lindex $previous 4] ne [lindex $element 4]} {
        # lockup latch where the chain changes clock, open while the launching clock is low
        set latch [add_cell DLLx1_ASAP7_75t_R "scan_lockup_${chain}_$lockups"]
        set held [add_net "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm CLK] connect [[lindex $previous 3] getNet]
        [$latch findITerm D] connect $source
        [$latch findITerm Q] connect $held
        place_near $latch $previous
        set source $held
        incr lockups
      }
      [lindex $element 1] connect $source
      set source [output_net [lindex $element 2]]
      set previous $element
    }

    # the output port loses its tie cell and is driven by a buffer from the last register
    set port [$block findBTerm [lindex $out_ports $chain]]
    set net [port_net [lindex $out_ports $chain]]
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[lindex $driver 0] eq "pin"} {
      incr loads -1
    }
    if {$loads > 0} {
      set net [add_net "scan_out_$chain"]
      $port connect $net
    } elseif {[lindex $driver 0] eq "pin"} {
      odb::dbInst_destroy [[lindex $driver 1] getInst]
    }
    set buffer [add_cell BUFx2_ASAP7_75t_R "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    place_near $buffer $previous
    lappend lengths [llength $elements]
  }
  return [list $lengths $lockups]
}
