source [file dirname [info script]]/setup.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
define_timing $lib_files [level_modes $sdc]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set report $build/reports/final.rpt

# fill every row; decaps stay out, since cells placed after routing can break spacing to
# the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
report_line $report [format "fill: %s, utilization %.1f %%" [master_counts] [utilization [strip_area]]] new

# the database and DEF are written before extraction, which drops the router's patches
save_stage $build final
write_verilog $build/final.v

extract_to_timer $platform/rcx_patterns.rules $build/parasitics/final.spef
report_line $report "extracted: [scene_slacks], [cell_figures]"
foreach clock {core_clk axi_clk} {
  foreach scene {slow fast} {
    report_line $report "arrival: [clock_spread $clock $scene]"
  }
}
foreach scene {slow fast} {
  foreach line [macro_clock_arrivals {fakeram_256x128 clk lulua_fec core_clk} $scene] {
    report_line $report "macro clock $scene: $line"
  }
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# stream, with the kit's cells and the partition's own layout; the replay rams and the
# partition's register files have no layout
set layout_tech $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $layout_tech --lef-files {*}$lef_files --reference-dir $build
set partition_gds [expr {[info exists ::env(FEC_GDS)] ? $::env(FEC_GDS) : "[file dirname $partition_lef]/final.gds"}]
set cell_layouts [concat [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds] [list $partition_gds]]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=$cell_layouts \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/stream.log
report_line $report "stream: [file size $build/final.gds] bytes, [llength [regexp -all -inline {\[ERROR\][^\n]*} [exec cat $build/logs/stream.log]]] errors"
