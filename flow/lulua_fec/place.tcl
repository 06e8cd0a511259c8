source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

global_placement -density 0.60 -routability_driven -timing_driven

# scan chains, stitched by location
set report $build/reports/place.rpt
lassign [scan_stitch [bus_bits scan_in 0 3] [bus_bits scan_out 0 3] 2.16 1] lengths lockups
report_line $report "scan: chain lengths $lengths, $lockups lockup latches" new

# scan_en gets its tree here, with the rest of the electrical repair
set_max_fanout 24 [current_design]
repair_design

# spares, about 1 % of the final layout's 40,000 cells, twice as dense over the receive control
report_line $report "spares: [add_spares 400 {u_deskew.* u_rx_capture.*} {u_deskew.history_q* u_deskew.rd_data*}]"

# judged here, at global placement after repair
estimate_parasitics -placement
report_line $report [format "global placement: utilization %.1f %%, cells %s" [utilization] [master_counts]]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_line $report [format "detailed placement: utilization %.1f %%" [utilization]]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

save_stage $build place
write_verilog $build/place.v
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# trial global route for congestion; its guides are not kept
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
report_line $report "trial global route: [route_overflow $build/reports/place_congestion.rpt]"
