# a buffer between each signal port and its logic, where the port does not already meet
# exactly one buffer or inverter; ports that match a pattern in skip_ports (the clocks, for
# one) are left alone; returns the count added
proc buffer_bare_ports {buffer_master skip_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set skipped 0
    foreach pattern $skip_ports {
      if {[string match -nocase $pattern [$bterm getName]]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [buffer_cell [[lindex $iterms 0] getInst]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
