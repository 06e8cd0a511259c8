# the VDD straps of M8 and M9 stop short of the keep-out
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    set keepout $box
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}
        && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      odb::dbSBox_destroy $box
    }
  }
}
