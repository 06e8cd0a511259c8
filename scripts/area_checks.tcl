set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lulua_fec"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
} else {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(FEC_LEF)
}
read_def $::env(DEF)

# a case names its level and edits the database of that level only
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set text [read [set channel [open $::env(CASE)]]]
  close $channel
  if {[regexp {set case_level (\S+)} $text -> case_level] && $case_level eq $level} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# standard cells, hold buffers and SLVT
# standard cells are the CORE and tie types, as in the flow's own figures. Hold buffers
# are the hold<N> instances of repair_timing -hold and the hold_<purpose><N> ones that
# the flow inserts by name, such as hold_fabric at the top's fabric inputs.
set core [$block getCoreArea]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
set tap_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set cell_area [um2 [$master getWidth] [$master getHeight]]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $cell_area}]
    continue
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      set block_area [expr {$block_area + $cell_area}]
    }
    continue
  }
  if {$type ne "CORE" && ![string match CORE_TIE* $type]} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold(_[a-z]+)?[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}

puts [format "core %.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
puts [format "figure core_area %.2f" [um2 [$core dx] [$core dy]]]
puts [format "figure cells %d" $cells]
puts [format "figure cell_area %.2f" $area]
puts [format "figure hold_cells %d" $hold_cells]
puts [format "figure hold_area %.2f" $hold_area]
puts [format "figure slvt_cells %d" $slvt_cells]
puts [format "figure slvt_area %.2f" $slvt_area]
puts [format "figure tap_area %.2f" $tap_area]
puts [format "figure block_area %.2f" $block_area]
puts "area_checks: done"
