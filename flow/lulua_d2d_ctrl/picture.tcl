source [file dirname [info script]]/../lulua_d2d/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}

# the routed ECO top without the bump mesh
read_def $build/final.def
save_picture runs/lulua_d2d_ctrl_routed.png 1400 {M8 M9 V7 V8}
