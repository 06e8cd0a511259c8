source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $build/place.def

save_picture runs/$design.png 2500 {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
