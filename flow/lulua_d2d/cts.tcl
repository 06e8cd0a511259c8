source [file dirname [info script]]/setup.tcl

read_db $build/place.odb
set modes [level_modes $sdc]
define_timing $lib_files [lrange $modes 0 1]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set report $build/reports/cts.rpt

# port buffers
# each phy port's buffer lands in the rows of the gap, between the port and the
# partition pin right above it; the receive clocks are left to the tree step below
set port_buffers [buffer_bare_ports BUFx4_ASAP7_75t_R {core_clk phy*_rx_clk}]
set_dont_touch [get_cells port_buffer_*]

# the replay rams join the register tree after it is built, so that the tree builder
# does not give them a macro tree of their own; the partitions stay on the net, and
# the tree builder balances them by the clock latency in their timing view
set detached [detach_clock_pins fakeram_256x128 clk]
report_line $report "port buffers: $port_buffers, sram clock pins off the net: [llength $detached]" new

# each receive clock runs straight up from its port to the partition pin above it; left
# on the net, the tree builder would buffer it in the strip, over 100 um away
set receive_clocks [detach_clock_pins lulua_fec rx_clk]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40

foreach line [attach_clock_pins $detached BUFx12_ASAP7_75t_L] {
  report_line $report "sram clock: $line"
}
foreach entry $receive_clocks {
  lassign $entry iterm net
  $iterm connect $net
}
set_dont_touch [get_nets -of_objects [get_ports phy*_rx_clk]]

# port budgets follow the tree from here on; the shift mode joins for hold repair only
# the port delays take their reference registers when the constraints are read, so the
# tree's wires are estimated first
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints [lrange $modes 0 1]
add_timing_mode {*}[lrange $modes 2 3]
set_mode func
estimate_parasitics -placement
foreach line [balance_macro_gates [detached_gates $detached] slow] {
  report_line $report "sram clock gate: $line"
}
estimate_parasitics -placement
report_line $report "tree: [scene_slacks]"
foreach clock {core_clk axi_clk} {
  foreach scene {slow fast} {
    report_line $report "arrival: [clock_spread $clock $scene]"
  }
}
foreach line [macro_clock_arrivals {fakeram_256x128 clk lulua_fec core_clk} slow] {
  report_line $report "macro clock: $line"
}

repair_design
# the setup repair moves no cells, since its moves shift the tree and put thousands of
# scan paths under their hold time
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_size_down -skip_vt_swap

# every scan input sits a few ps over its hold time, so a wide margin here would pad
# thousands of shift paths
# each fabric data input reaches the eight beat registers, whose gated trees end late, and
# hold repair pads every register on its own until it runs out of buffers; one chain behind
# the port buffer serves all eight
set chained 0
foreach port [get_ports fab_tx_data*] {
  set net [get_nets -quiet "port_net_[string map {[ _ ] _} [get_name $port]]"]
  if {[llength $net] == 0
      || [catch {find_timing_paths -path_delay min -through $net -scenes {fast shift_fast} -sort_by_slack} paths]} {
    continue
  }
  set path [lindex $paths 0]
  if {$path eq "" || [get_property $path slack] >= 0} {
    continue
  }
  # a hold buffer HB4xp67 gives about 28 ps at the fast corner
  set count [expr {int(ceil((3.0 - [get_property $path slack]) / 28.0))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name hold_fabric -net_name hold_fabric
  }
  incr chained $count
}
report_line $report "fabric input delay: $chained buffers"

repair_hold -hold_margin 0 -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_line $report [format "repaired: %s, utilization %.1f %%" [scene_slacks] [utilization [strip_area]]]
report_line $report [cell_figures]
report_tns -digits 1 >> $report

save_stage $build cts
