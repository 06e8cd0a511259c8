# 150 ps of wire between the first register file's read clock pin and its buffer
set memories [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {get_full_name $cell}]
set memory [lindex [lsort $memories] 0]
set pin [get_pins $memory/rclk]
foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
  set_assigned_delay -net -from $driver -to $pin 150
}
