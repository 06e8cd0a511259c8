# settings come from the environment, see synth rules in tools.mk
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set libdir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# slow corner, one set of files per threshold flavour
foreach vt $env(SYNTH_VT) {
  read_liberty [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
# macros last, because the first library sets the units
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, so the layout can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top $env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# every enable of SYNTH_GATE_BITS register bits or more becomes a clock gate (the power
# record, attempt 6); the layout joins the gates' test enables to scan_en
if {$env(SYNTH_GATE_BITS) > 0} {
  set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits $env(SYNTH_GATE_BITS)
}

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt

write_netlist $out/synth.v

# threshold flavours, SLVT limited to 32% of the cells
set counts [dict create R 0 L 0 SL 0]
set channel [open $out/cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
    dict incr counts $flavour $count
  }
}
close $channel
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "flavours: RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share]
if {$slvt_share > 32.0} {
  error "SLVT cells are over 32% of the level"
}
