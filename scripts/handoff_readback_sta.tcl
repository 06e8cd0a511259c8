set handoff $::env(HANDOFF)
set check_dir $handoff/check
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $check_dir

proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    exit 1
  }
}

# the timer frees the paths of one search at the next, so each is read at once
proc worst {pin args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  set points [get_property $path points]
  return [list [get_full_name [get_property $path $pin]] [get_property $path slack] \
            [get_property [lindex $points end] arrival]]
}

# a timing model: one instance between the ports of a small wrapper, with a path into it and
# one out of it
if {[info exists ::env(VIEW)]} {
  set view $::env(VIEW)
  set cell [lindex [split [file tail $view] .] 0]
  lassign [dict get {lulua_d2d {fab_rx_credit fab_rx_valid} lulua_fec {lk_tx_valid lk_rx_valid}} $cell] input output
  read_liberty $view
  set wrapper $check_dir/[file rootname [file tail $view]].v
  set channel [open $wrapper w]
  puts $channel "module ${cell}_check (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  $cell u_block (.core_clk(core_clk), .$input\(data_in), .$output\(data_out));
endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${cell}_check
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_input_delay -clock core_clk 0 [get_ports data_in]
  set_output_delay -clock core_clk 0 [get_ports data_out]
  set_load 5 [get_ports data_out]
  report_checks -from [get_ports data_in] -digits 1
  report_checks -to [get_ports data_out] -digits 1
  report_checks -to [get_ports data_out] -path_delay min -digits 1

  lassign [worst endpoint -from [get_ports data_in]] into_pin into_slack
  lassign [worst startpoint -to [get_ports data_out]] out_pin out_slack out_arrival
  set ok [expr {$into_pin eq "u_block/$input" && $out_pin eq "u_block/$output"}]
  set figures [expr {$ok ? [format "setup of %s %.1f ps, clock to %s %.1f ps" $input \
                              [expr {1000 - $into_slack}] $output $out_arrival] : "no path"}]
  result "model [file tail $view]" $ok $figures
  exit 0
}

# a netlist with its parasitics and functional constraints, at the slow corner, the partition
# by its slow model
set level $::env(LEVEL)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {$level eq "lulua_d2d"} {
  read_liberty $handoff/lulua_fec.slow.lib
}
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/$level.spef
set ::clock_tree_built 1
read_sdc $handoff/$level.func.sdc
report_checks -path_delay max -digits 1
report_parasitic_annotation

lassign [worst endpoint -path_delay max] setup_pin setup
lassign [worst endpoint -path_delay min] hold_pin hold
set ok [expr {$setup ne "" && $hold ne ""}]
result "netlist $level" $ok [expr {$ok ? [format "%d instances, worst setup %.1f ps, worst hold %.1f ps (slow)" \
  [llength [get_cells *]] $setup $hold] : "no timed path"}]
