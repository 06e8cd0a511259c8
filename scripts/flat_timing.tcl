set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# libraries of the corner, and the memories' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# the top linked over the partition's netlist
read_verilog $::env(FEC_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lulua_d2d
set partitions {}
foreach cell [get_cells -filter "ref_name == lulua_fec" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
puts "partitions: $partitions"

# every placement reads the partition's own extraction, and a placed top, which
# has none, is timed with ideal clocks
set routed [expr {$::env(TOP_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(TOP_SPEF)
}
foreach instance $partitions {
  read_spef -path $instance $::env(FEC_SPEF)
}
set ::clock_tree_built $routed
puts "top: [expr {$routed ? "extracted, clocks propagated" : "not extracted, clocks ideal"}]"

read_sdc $::env(SDC)

# partition constraints that the top's SDC lacks
# the receive clocks reach core_clk only inside the placements, through the
# partition's Gray-coded pointers and reset synchronizer, so they keep its bound
if {$mode eq "func"} {
  foreach clock [get_clocks -quiet rx_clk*] {
    set_max_delay 1000 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from $clock -to [get_clocks core_clk]
  }
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# the timer passes no edge through a clock gate whose test enable is held at 1, so
# axi_clk would miss the latency up to its gate in shift. The gate's SE is released
# here, and the generated clock's definition still makes axi_clk a copy of core_clk.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins u_clkrst.u_axi_clock_gate.u_icg/SE]
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_fec\d+)/} $name -> instance]} {
    return $instance
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

proc path_line {kind path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [format "%s %.1f %s %s %s %s" $kind [get_property $path slack] [level_of $start] [level_of $end] \
            [get_full_name $start] [get_full_name $end]]
}

# worst slack over all paths
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "$kind none"
  } else {
    puts [path_line "worst_$kind" $path]
  }
}

# paths through the partition boundary, and for each placement the worst between
# registers and memories
set boundary {}
foreach instance $partitions {
  set boundary [concat $boundary [get_pins $instance/*]]
}
set registers [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fake*"]]
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -through $boundary -group_path_count 10 \
               -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 9] {
    puts [path_line "boundary_$kind" $path]
  }
  if {[llength $paths] > 0} {
    report_checks -path_delay $check -through $boundary -format full_clock -fields {fanout slew} -digits 1
  }
  foreach instance $partitions {
    set paths [find_timing_paths -path_delay $check -from $registers -through [get_pins $instance/*] \
                 -to $registers -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 2] {
      puts [path_line "registers_$kind" $path]
    }
  }
}
puts "flat_timing: done"
