# standard cells (no taps, fill or macros), their area, the share of that area in hold
# buffers and the share of cells in SLVT
proc cell_figures {} {
  set cells 0
  set area 0.0
  set hold_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "%d cells, %.1f um2, hold buffers %.1f %% of the area, SLVT %.1f %% of the cells" \
            $cells $area [expr {100 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
}

# markers in a report of the router's checker
proc marker_count {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# extraction of the routed wires, handed to the timer through a SPEF file
proc extract_to_timer {rules spef} {
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
}
