# spare cells for metal-only ECOs, in clusters on a square grid over the logic, with one
# more cluster in the middle of each grid square where the named units' registers sit. the
# two kinds of cluster alternate like the squares of a chessboard, so that every kind lies
# within one grid step of any point. count is that of spare gates and flops, without ties.
proc add_spares {count units {left_out {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the block has spares already, such as [$inst getName]"
    }
  }

  # clusters: {kind master count tie} each
  # inputs are tied to the level that turns off each gate's series transistors, where it
  # leaks least; the kit has no two-input mux, so AO22 and OA22 stand in for one
  set clusters {
    {
      {nand2 NAND2x1_ASAP7_75t_R 1 low}
      {nor2 NOR2x1_ASAP7_75t_R 1 high}
      {inv INVx1_ASAP7_75t_R 2 low}
      {aoi21 AOI21x1_ASAP7_75t_R 1 high}
      {oai21 OAI21x1_ASAP7_75t_R 1 low}
      {flop SDFHx1_ASAP7_75t_R 1 low}
    } {
      {nand2 NAND2x1_ASAP7_75t_R 1 low}
      {nor2 NOR2x1_ASAP7_75t_R 1 high}
      {buf BUFx2_ASAP7_75t_R 1 low}
      {aoi22 AOI22x1_ASAP7_75t_R 1 high}
      {oai22 OAI22x1_ASAP7_75t_R 1 low}
      {ao22 AO22x1_ASAP7_75t_R 1 high}
      {oa22 OA22x2_ASAP7_75t_R 1 low}
    }
  }
  set ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
  set per_cluster [expr {double([tcl::mathop::+ {*}[lmap entry [concat {*}$clusters] {lindex $entry 2}]])
                         / [llength $clusters]}]

  # blocks and placement blockages, with the macros' halo of 2 um
  set halo [expr {2 * $dbu}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # tiles of 10 um: free area, cell area, registers and those of the units
  set tile [expr {10 * $dbu}]
  set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
  set rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]
  set stats {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [expr {[$core xMin] + $i * $tile}]
      set y0 [expr {[$core yMin] + $j * $tile}]
      set x1 [expr {min($x0 + $tile, [$core xMax])}]
      set y1 [expr {min($y0 + $tile, [$core yMax])}]
      set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
      foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set height [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$width > 0 && $height > 0} {
          set free [expr {$free - double($width) * $height}]
        }
      }
      dict set stats $i,$j [list $free 0.0 0 0]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]"
    if {![dict exists $stats $key]} {
      continue
    }
    lassign [dict get $stats $key] free area registers busy
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr registers
      if {[spare_match $units [$inst getName]] && ![spare_match $left_out [$inst getName]]} {
        incr busy
      }
    }
    dict set stats $key [list $free $area $registers $busy]
  }

  # a logic tile has a quarter of its area free and a tenth of that in cells; a busy one
  # holds four of the units' registers at least, and a quarter of its registers
  set logic {}
  set busy_tiles {}
  set logic_area 0.0
  set busy_area 0.0
  dict for {key entry} $stats {
    lassign $entry free area registers busy
    if {$free < 0.25 * $tile * $tile || $area < 0.1 * $free} {
      continue
    }
    dict set logic $key 1
    set logic_area [expr {$logic_area + $free}]
    if {$busy >= 4 && $busy >= 0.25 * $registers} {
      dict set busy_tiles $key 1
      set busy_area [expr {$busy_area + $free}]
    }
  }
  if {$logic_area == 0} {
    error "spares: no logic placed in the core"
  }

  # of the pitches that give the number of clusters within 10 % of the count, the one that
  # comes nearest to twice the density in the busy tiles; the number jumps with the pitch,
  # since the grid falls in and out of the channels between the blocks
  set wanted [expr {max(1, round($count / $per_cluster))}]
  set start [expr {sqrt(($logic_area + $busy_area) / $wanted)}]
  set best {}
  for {set step -50} {$step <= 50} {incr step} {
    set pitch [expr {$start * (1 + $step / 200.0)}]
    set points [spare_grid $pitch $tile $logic $busy_tiles $obstacles]
    set miss [expr {abs([llength $points] - $wanted) / double($wanted)}]
    set ratio [spare_ratio $points $tile $busy_tiles $logic_area $busy_area]
    set score [expr {$miss <= 0.1 ? abs($ratio - 2) : 10 + $miss}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $pitch $points $ratio]
    }
  }
  lassign $best score pitch points ratio

  # a cluster fills rows of at most 3 um upwards from its grid point, each tie ahead of its
  # spares, and detailed placement legalizes it with the rest
  set site [[lindex [$block getRows] 0] getSite]
  set numbers {}
  set tie_number 0
  set spares 0
  set area 0.0
  foreach point $points {
    lassign $point x y kind_of_cluster
    set cells {}
    foreach level {low high} {
      set group {}
      foreach entry [lindex $clusters $kind_of_cluster] {
        lassign $entry kind master_name number tie
        if {$tie eq $level} {
          for {set copy 0} {$copy < $number} {incr copy} {
            dict incr numbers $kind
            lappend group [list $master_name spare_${kind}_[expr {[dict get $numbers $kind] - 1}]]
          }
        }
      }
      if {[llength $group] == 0} {
        continue
      }
      set tie [add_cell [dict get $ties $level] spare_tie_$tie_number]
      set net [add_net spare_tie_net_$tie_number]
      incr tie_number
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $tie
      foreach entry $group {
        set spare [add_cell {*}$entry]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend cells $spare
        incr spares
      }
      $net setDoNotTouch 1
    }

    set left [expr {$x - $x % [$site getWidth]}]
    set bottom [expr {$y - ($y - [$core yMin]) % [$site getHeight]}]
    set cursor $left
    foreach cell $cells {
      set master [$cell getMaster]
      if {$cursor > $left && $cursor + [$master getWidth] - $left > 3 * $dbu} {
        set cursor $left
        incr bottom [$site getHeight]
      }
      $cell setLocation $cursor $bottom
      set row [spare_row $bottom]
      if {$row ne ""} {
        $cell setOrient [$row getOrient]
      }
      $cell setPlacementStatus PLACED
      incr cursor [$master getWidth]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      # the flops stay free, since the tree builder stops at a dont_touch flop
      if {![string match spare_flop_* [$cell getName]]} {
        $cell setDoNotTouch 1
      }
    }
  }

  return [format "%d spares and %d tie cells, %.1f um2, in %d clusters at a pitch of %.1f um;\
                  %.0f of %.0f um2 of logic around the units' registers, with %.1f times the density" \
            $spares $tie_number $area [llength $points] [um $pitch] [expr {$busy_area / $dbu / $dbu}] \
            [expr {$logic_area / $dbu / $dbu}] $ratio]
}

# clusters a unit of area in the busy tiles over those in the other logic tiles
proc spare_ratio {points tile busy_tiles logic_area busy_area} {
  set core [[ord::get_db_block] getCoreArea]
  set busy 0
  foreach point $points {
    lassign $point x y
    if {[dict exists $busy_tiles "[expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]"]} {
      incr busy
    }
  }
  if {$busy_area == 0 || [llength $points] == $busy} {
    return 0.0
  }
  return [expr {($busy / $busy_area) / (([llength $points] - $busy) / ($logic_area - $busy_area))}]
}

# cluster points {x y kind extra} in database units: the grid points in logic tiles and the
# middles of grid squares in busy tiles
proc spare_grid {pitch tile logic busy_tiles obstacles} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  for {set column 0} {[$core xMin] + ($column + 0.5) * $pitch < [$core xMax]} {incr column} {
    for {set row 0} {[$core yMin] + ($row + 0.5) * $pitch < [$core yMax]} {incr row} {
      foreach {offset extra} {0.5 0 1.0 1} {
        set x [expr {int([$core xMin] + ($column + $offset) * $pitch)}]
        set y [expr {int([$core yMin] + ($row + $offset) * $pitch)}]
        set key "[expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]"
        if {![dict exists [expr {$extra ? $busy_tiles : $logic}] $key]} {
          continue
        }
        set place [spare_clear $x $y $obstacles]
        if {$place ne ""} {
          lappend points [list {*}$place [expr {($column + $row + $extra) % 2}] $extra]
        }
      }
    }
  }
  return $points
}

# the nearest place to a point where a cluster of 3 by 1 um keeps clear of the obstacles,
# moved out past one of them at most; empty if there is none
proc spare_clear {x y obstacles} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {3 * $dbu}]
  set height $dbu
  set candidates [list [list 0 $x $y]]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      foreach {new_x new_y} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
        lappend candidates [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance new_x new_y
    if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
      continue
    }
    set clear 1
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$new_x + $width > $x0 && $new_x < $x1 && $new_y + $height > $y0 && $new_y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $new_x $new_y]
    }
  }
  return ""
}

proc spare_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

proc spare_match {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
