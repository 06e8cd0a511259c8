set design lulua_fec
set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [glob $flow_dir/common/*.tcl] {
  source $library
}

# files
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]

# kit
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
                 $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $platform/lef/fakeregfile_64x64.lef]
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend lib_files $platform/lib/NLDM/fakeregfile_64x64.lib
foreach lib $lib_files {
  read_liberty $lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6
