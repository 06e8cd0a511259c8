# M5 left open in a band 40 um high across the block, as over a keep-out
set channel [open $bridge_lef]
set text [read $channel]
close $channel
set pattern {(\n    LAYER M5 ;\n) +RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;}
if {![regexp $pattern $text -> head x0 y0 x1 y1]} {
  error "no M5 obstruction in $bridge_lef"
}
set middle [expr {($y0 + $y1) / 2}]
set band [format "%s        RECT %s %s %s %.3f ;\n        RECT %s %.3f %s %s ;" $head $x0 $y0 $x1 $middle \
  $x0 [expr {$middle + 40}] $x1 $y1]
regsub $pattern $text $band text
file mkdir $check_dir
set bridge_lef $check_dir/lulua_d2d.keepout_open.lef
set channel [open $bridge_lef w]
puts -nonewline $channel $text
close $channel
