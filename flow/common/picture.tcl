# cells, macros and the upper supply layers, without the lower metal
proc save_picture {path width hidden_layers} {
  set arguments {}
  foreach layer $hidden_layers {
    lappend arguments -display_option [list Layers/$layer false]
  }
  foreach option {Misc/Instances/Names Misc/Instances/Pins} {
    lappend arguments -display_option [list $option false]
  }
  save_image -width $width {*}$arguments $path
  reduce_png $path
}

proc paeth {a b c} {
  set p [expr {$a + $b - $c}]
  set pa [expr {abs($p - $a)}]
  set pb [expr {abs($p - $b)}]
  set pc [expr {abs($p - $c)}]
  if {$pa <= $pb && $pa <= $pc} {
    return $a
  }
  return [expr {$pb <= $pc ? $b : $c}]
}

proc png_chunk {type data} {
  return [binary format Ia4a*I [string length $data] $type $data [zlib crc32 $type$data]]
}

# rewrites an 8-bit RGB or RGBA picture with a palette of 3-3-2 bit colours, which keeps
# pictures of dense placements small
proc reduce_png {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  set offset 8
  set packed ""
  while {$offset < [string length $data]} {
    binary scan $data @${offset}Ia4 length type
    set body [string range $data [expr {$offset + 8}] [expr {$offset + 7 + $length}]]
    if {$type eq "IHDR"} {
      binary scan $body IIcucu width height depth colour
    } elseif {$type eq "IDAT"} {
      append packed $body
    }
    incr offset [expr {$length + 12}]
  }
  if {$depth != 8 || $colour ni {2 6}} {
    return
  }
  set step [expr {$colour == 6 ? 4 : 3}]
  set stride [expr {$width * $step}]
  set raw [zlib decompress $packed]
  set previous [lrepeat $stride 0]
  set out ""
  for {set y 0} {$y < $height} {incr y} {
    set start [expr {$y * ($stride + 1)}]
    binary scan $raw @${start}cu filter
    binary scan $raw @[expr {$start + 1}]cu$stride bytes
    set row {}
    for {set i 0} {$i < $stride} {incr i} {
      set left [expr {$i >= $step ? [lindex $row end-[expr {$step - 1}]] : 0}]
      set up [lindex $previous $i]
      set corner [expr {$i >= $step ? [lindex $previous [expr {$i - $step}]] : 0}]
      set value [lindex $bytes $i]
      switch $filter {
        1 {set value [expr {($value + $left) & 255}]}
        2 {set value [expr {($value + $up) & 255}]}
        3 {set value [expr {($value + ($left + $up) / 2) & 255}]}
        4 {set value [expr {($value + [paeth $left $up $corner]) & 255}]}
      }
      lappend row $value
    }
    set previous $row
    set indexes {}
    for {set i 0} {$i < $stride} {incr i $step} {
      lassign [lrange $row $i [expr {$i + 2}]] red green blue
      lappend indexes [expr {($red >> 5) << 5 | ($green >> 5) << 2 | $blue >> 6}]
    }
    append out [binary format cuc* 0 $indexes]
  }
  set palette ""
  for {set index 0} {$index < 256} {incr index} {
    append palette [binary format cucucu [expr {($index >> 5) * 255 / 7}] [expr {(($index >> 2) & 7) * 255 / 7}] \
                      [expr {($index & 3) * 255 / 3}]]
  }
  set channel [open $path wb]
  puts -nonewline $channel [binary format H16 89504e470d0a1a0a]
  puts -nonewline $channel [png_chunk IHDR [binary format IIcucucucucu $width $height 8 3 0 0 0]]
  puts -nonewline $channel [png_chunk PLTE $palette]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $out 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}
