source [file dirname [info script]]/setup.tcl

# one corner in each session: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNER)
set views $build/views
file mkdir $views
read_db $build/final.odb
set corner_libs {}
foreach lib $lib_files {
  set name [string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] [file tail $lib]]
  if {$name ne [file tail $lib]} {
    read_liberty [file dirname $lib]/$name
  }
  lappend corner_libs [file dirname $lib]/$name
}
suppress_message STA 9719
suppress_message STA 1122
define_scene $corner -mode default -liberty $corner_libs

# the views are timed without the driving cell of the block's own constraints, which
# the model would otherwise count into every arc
set view_sdc $views/$design.views.sdc
set input [open $sdc]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
extract_to_timer $platform/rcx_patterns.rules $views/$design.$corner.spef

write_timing_model -scene $corner -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
report_line $build/reports/views.rpt "view $corner: [scene_slacks $corner]"
