set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set level $::env(LEVEL)

# libraries of the corner, and the memories' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# netlists and parasitics, with the partition's own extraction for every placement
read_verilog $::env(FEC_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design lulua_d2d
  read_spef $::env(TOP_SPEF)
  set partitions {}
  foreach cell [get_cells -filter "ref_name == lulua_fec" *] {
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort $partitions]
  foreach instance $partitions {
    read_spef -path $instance $::env(FEC_SPEF)
  }
  puts "partitions: $partitions"
} else {
  link_design lulua_fec
  read_spef $::env(FEC_SPEF)
  set partitions {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# clock pins of flops, latches and memories
# all_registers leaves out the memories' clk, rclk and wclk, so they are added by name
set sinks [all_registers -clock_pins]
set memory_pins 0
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $memory]/$name]
    if {$pin ne ""} {
      lappend sinks $pin
      incr memory_pins
    }
  }
}
puts "sinks: [llength $sinks], memory clock pins $memory_pins"

# arrival of the rising edge, taken midway between early and late so that the
# derates do not count as skew
proc rise_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set arrivals $clock [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# arrivals by clock and level
# a pin that sees both core_clk and axi_clk, the clock gate's generated clock, counts
# as axi_clk
set unclocked 0
foreach pin $sinks {
  set arrivals [rise_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    incr unclocked
    continue
  }
  if {[dict exists $arrivals axi_clk]} {
    set arrivals [dict remove $arrivals core_clk]
  }
  set name [get_full_name $pin]
  set where [expr {[regexp {^(u_fec\d+)/} $name -> instance] ? $instance : ($level eq "flat" ? "top" : "lulua_fec")}]
  dict for {clock time} $arrivals {
    set key "$clock $where"
    if {![info exists count($key)]} {
      set count($key) 0
      set total($key) 0.0
      set least($key) [list $time $name]
      set most($key) [list $time $name]
    }
    incr count($key)
    set total($key) [expr {$total($key) + $time}]
    if {$time < [lindex $least($key) 0]} {
      set least($key) [list $time $name]
    }
    if {$time > [lindex $most($key) 0]} {
      set most($key) [list $time $name]
    }
  }
}
puts "unclocked sinks: $unclocked"
foreach key [lsort [array names count]] {
  puts [format "arrival %s %d %.1f %.1f %.1f %s %s" $key $count($key) [lindex $least($key) 0] \
          [expr {$total($key) / $count($key)}] [lindex $most($key) 0] [lindex $least($key) 1] [lindex $most($key) 1]]
}

# the partitions' core_clk pins, read at the first cell inside each
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
  foreach load $loads {
    if {![get_property $load is_hierarchical] && [string match $instance/* [get_full_name $load]]} {
      set arrivals [rise_arrivals $load]
      if {[dict exists $arrivals core_clk]} {
        puts [format "partition_pin %s %s %.1f" $instance [get_full_name $load] [dict get $arrivals core_clk]]
        break
      }
    }
  }
}
puts "clock_report: done"
