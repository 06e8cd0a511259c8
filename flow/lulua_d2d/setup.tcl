set design lulua_d2d
set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [glob $flow_dir/common/*.tcl] {
  source $library
}

# files
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]
set partition_lef [expr {[info exists ::env(FEC_LEF)] ? $::env(FEC_LEF) : "build/lulua_fec/lulua_fec.lef"}]

# kit and partition
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
                 $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $platform/lef/fakeram_256x128.lef \
                 $partition_lef]
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend lib_files $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists ::env(FEC_LIB)]} {
  lappend lib_files $::env(FEC_LIB)
}
foreach lib $lib_files {
  read_liberty $lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# layers; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set power_layers {M8 M9}

# partition m is the placement wired to the phy<m> ports: {m inst ...}
proc find_partitions {} {
  set partitions {}
  foreach inst [macros_of lulua_fec] {
    set modules {}
    foreach hit [reach [pins_of $inst phy_tx_data*] forward 2] {
      if {[regexp {^phy(\d+)_tx_data} [lindex $hit 1] -> module]} {
        lappend modules $module
      }
    }
    if {[llength $modules] == 0} {
      error "[$inst getName] drives no phy<m>_tx_data port"
    }
    dict set partitions [median $modules] $inst
  }
  if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
    error "partitions found for modules [dict keys $partitions], not 0 to 3"
  }
  return [lsort -stride 2 -integer -index 0 $partitions]
}

# the north strip, from the partitions' north edge to the top of the core, in database units
proc strip_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [$core yMin]
  foreach inst [macros_of lulua_fec] {
    set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
  }
  return [list [$core xMin] $bottom [$core xMax] [$core yMax]]
}

# arrival of core_clk at macro clock pins in one scene, midway between early and late, in
# ps: {master pin ...} gives "instance/pin arrival" lines
proc macro_clock_arrivals {pairs scene} {
  set lines {}
  foreach {master pin} $pairs {
    foreach inst [macros_of $master] {
      set name "[$inst getName]/$pin"
      set text [with_output_to_variable report [list report_arrival -scene $scene [get_pins $name]]]
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        lappend lines [format "%s %.0f" $name [expr {($early + $late) / 2}]]
      } else {
        lappend lines "$name none"
      }
    }
  }
  return $lines
}
