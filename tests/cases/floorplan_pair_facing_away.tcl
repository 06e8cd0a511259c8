set case_level lulua_d2d

# both srams of a pair with their pins to the west
foreach sram [macros_of fakeram_256x128] {
  if {[$sram getOrient] eq "MY"} {
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    break
  }
}
