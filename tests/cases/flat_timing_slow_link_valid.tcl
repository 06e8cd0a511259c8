# lk_tx_valid of the second placement takes 1.5 ns through its port buffer
foreach load [get_pins -of_objects [get_nets u_fec1/lk_tx_valid] -filter "direction == input"] {
  if {[get_property $load is_hierarchical]} {
    continue
  }
  set cell [get_cells -of_objects $load]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set_assigned_delay -cell -from $load -to $output 1500
  }
}
