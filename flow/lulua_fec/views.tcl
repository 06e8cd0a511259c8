source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
set views $build/views
file mkdir $views
set view_sdc [open_view_corner $corner $views]
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
extract_to_timer $platform/rcx_patterns.rules $views/$design.$corner.spef
report_line $build/reports/views.rpt "view $corner: [scene_slacks $corner]"

# scan_en is left free in the view, so that its pin gets a setup and hold check and the
# top times its own scan-enable tree in the shift mode; the top's functional
# constraints hold it at 0 ahead of the pin
unset_case_analysis [get_ports scan_en]
write_timing_model -scene $corner -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
