set case_level lulua_d2d

# the two eastern partitions 2.16 um further east
set block [ord::get_db_block]
foreach name {u_fec2 u_fec3} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2160}] $y
  $inst setPlacementStatus $status
}
