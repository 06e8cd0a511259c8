set case_level lulua_d2d

# the keep-out without its M5 blockage
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}
