source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}

# the placement by default; STAGE=final draws the routed layout
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "final"} {
  read_def $build/final.def
  save_picture runs/${design}_routed.png 900 {}
} else {
  read_def $build/place.def
  save_picture runs/$design.png 700 {M1 M2 M3 M4 M5 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
