source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
# the kit's values leave M8 and M9 without resistance, which stops the grid's drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

global_placement -density 0.60 -routability_driven -timing_driven

# partition chains pass straight through: scan_in[4m+k] to chain k of partition m to scan_out[4m+k]
dict for {module inst} [find_partitions] {
  for {set chain 0} {$chain < 4} {incr chain} {
    set input [$inst findITerm "scan_in\[$chain\]"]
    set net [port_net "scan_in\[[expr {4 * $module + $chain}]\]"]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      puts "scan: [$inst getName]/scan_in\[$chain\] joined to its port"
    }
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [port_net "scan_out\[[expr {4 * $module + $chain}]\]"]
    if {[$output getNet] ne $net} {
      set driver [net_driver $net]
      if {[lindex $driver 0] eq "pin"} {
        [lindex $driver 1] disconnect
      }
      $output disconnect
      $output connect $net
      puts "scan: [$inst getName]/scan_out\[$chain\] joined to its port"
    }
  }
}

# the top's own chains, stitched by location; the registers behind each beat clock gate
# stay together, since a scan path from one gated tree to another needs hold buffers
set report $build/reports/place.rpt
lassign [scan_stitch [bus_bits scan_in 16 19] [bus_bits scan_out 16 19] 2.16 1] lengths lockups
report_line $report "scan: top chain lengths $lengths, $lockups lockup latches" new

# scan_en gets its tree here, with the rest of the electrical repair
set_max_fanout 24 [current_design]
repair_design

# the scan-enable tree spans the strip and the slice nets run to the partitions,
# so they are sized for timing here and not first at the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 50

# the repair can leave pairs of its buffers that drive only each other, with an open
# input, which sign-off takes for undriven nets; they are removed until none is left
set removed 0
while 1 {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![buffer_cell $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
          lappend dead $inst
        }
      }
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    odb::dbInst_destroy $inst
  }
  incr removed [llength $dead]
}
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
report_line $report "buffers without loads removed: $removed"

# spares, about 1 % of the final layout's 51,000 cells, twice as dense over the register block and link control
report_line $report "spares: [add_spares 500 {u_csr.* u_link_tx.* u_link_rx.* u_train.*}]"

# judged here, at global placement after repair
estimate_parasitics -placement
report_line $report [format "global placement: utilization %.1f %% of the strip, cells %s" [utilization [strip_area]] [master_counts]]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_line $report [format "detailed placement: utilization %.1f %%" [utilization [strip_area]]]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

save_stage $build place
write_verilog $build/place.v

# trial global route for congestion; its guides are not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
report_line $report "trial global route: [route_overflow $build/reports/place_congestion.rpt]"
