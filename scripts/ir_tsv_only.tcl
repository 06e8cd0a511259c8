set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(WORK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(FEC_LEF)

# power is taken at the typical corner, as sign-off takes it
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(FEC_LIB)
read_def $::env(DEF)
read_sdc $::env(SDC)

# the technology LEF has no resistances, and the solver reads only those, so each
# layer gets the kit's wire resistance (kohm/um, at minimum width) as ohms a square and
# each cut layer its via resistance in ohms; M8 and M9, which the kit leaves out, take
# the top's place-stage values
set tech [ord::get_db_tech]
set per_um {M8 8.4e-3 M9 8.9e-3}
set per_cut {}
set channel [open $platform/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}
close $channel
dict for {layer value} $per_um {
  set object [$tech findLayer $layer]
  set width [expr {double([$object getWidth]) / [$tech getDbUnitsPerMicron]}]
  $object setResistance [expr {$value * 1000.0 * $width}]
  puts [format "resistance %s %.3f ohm/sq" $layer [expr {$value * 1000.0 * $width}]]
}
dict for {layer value} $per_cut {
  [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
  puts [format "resistance %s %.1f ohm/cut" $layer [expr {$value * 1000.0}]]
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# keep-out, the box that closes M7 to signals
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "no M7 keep-out in $::env(DEF)"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
puts [format "keepout %.3f %.3f %.3f %.3f" {*}[lmap value $keepout {expr {double($value) / $dbu}}]]

# workload power
# each cell takes sign-off's figure where the top's run has one, and the timer's
# default activity otherwise. Every placement of the partition draws the power of the
# partition's own sign-off run, since the top's table gives the partitions none.
set listed 0
set unknown 0
if {$::env(POWER_TABLE) ne ""} {
  set channel [open $::env(POWER_TABLE)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell eq "lulua_fec" || $total == 0} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $total
      incr listed
    } else {
      incr unknown
    }
  }
  close $channel
}
puts "power table: $listed cells set, $unknown not found"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lulua_fec"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_POWER_W)
    puts "partition [$inst getName]: $::env(PARTITION_POWER_W) W"
  }
}
report_power

# sources every 4 um along each M8 and M9 strap of the net inside the keep-out
proc strap_sources {net_name voltage file} {
  global block dbu keep_x0 keep_y0 keep_x1 keep_y1
  set pitch [expr {4 * $dbu}]
  set count 0
  set channel [open $file w]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set x0 [expr {max([$box xMin], $keep_x0)}]
      set y0 [expr {max([$box yMin], $keep_y0)}]
      set x1 [expr {min([$box xMax], $keep_x1)}]
      set y1 [expr {min([$box yMax], $keep_y1)}]
      if {$x0 >= $x1 || $y0 >= $y1} {
        continue
      }
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      set along_x [expr {$x1 - $x0 > $y1 - $y0}]
      set start [expr {$along_x ? $x0 : $y0}]
      set stop [expr {$along_x ? $x1 : $y1}]
      for {set position [expr {$start + $size / 2}]} {$position <= $stop - $size / 2} {incr position $pitch} {
        set x [expr {$along_x ? $position : ($x0 + $x1) / 2}]
        set y [expr {$along_x ? ($y0 + $y1) / 2 : $position}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                         [expr {double($size) / $dbu}] $voltage]
        incr count
      }
    }
  }
  close $channel
  return $count
}

foreach {net voltage} {VDD 0.7 VSS 0.0} {
  set sources [strap_sources $net $voltage $work/$net.vsrc]
  puts "sources $net $sources"
  if {$sources == 0} {
    error "no M8 or M9 strap of $net inside the keep-out"
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv
}

# for comparison, the grid fed as sign-off feeds it: the bumps and the TSV landings
puts "reference: bumps and tsv field"
if {$::env(REFERENCE)} {
  foreach {net voltage} {VDD 0.7 VSS 0.0} {
    analyze_power_grid -net $net -vsrc $work/reference_$net.vsrc -voltage_file $work/reference_$net.voltage.csv
  }
}
puts "ir_tsv_only: done"
