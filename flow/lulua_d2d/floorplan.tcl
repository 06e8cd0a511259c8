source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [find_partitions]

# die: the partition row on the south edge with channels of at most 12 um, twice as wide as tall;
# the rest is the north strip
set master [[dict get $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set channel_limit 12.0
set pitch [expr {floor(($partition_width + $channel_limit) / 0.432) * 0.432}]
set channel [expr {$pitch - $partition_width}]
set side_margin 2.16
set south_gap 2.16
set die_width [expr {2 * $side_margin + 3 * $pitch + $partition_width}]
set die_height [snap [expr {$die_width / 2}] 2.16]
set row_top [expr {$south_gap + $partition_height}]
set core_bottom [expr {ceil($row_top / 2.16) * 2.16}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin 0 [expr {$die_width - $side_margin}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at a pitch of %.3f um, channels %.3f um, strip %.3f um" \
        $die_width $die_height $partition_width $partition_height $pitch $channel [expr {$die_height - $row_top}]]

# the core reaches down to the die edge so that the grid's rails cover the gap under the
# partitions; rows come back there after the taps, so that the partitions' halo spares them
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($core_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# partitions
set partition_x {}
dict for {module inst} $partitions {
  set x [expr {$side_margin + $module * $pitch}]
  dict set partition_x $module $x
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_gap * $dbu)}]
  $inst setPlacementStatus FIRM
}

# power keep-out over the channel between partitions 0 and 1, closed to cells and to M1 to M7
set keepout_size 40.0
set keepout_centre [expr {[dict get $partition_x 0] + $partition_width + $channel / 2}]
set keepout [list [expr {$keepout_centre - $keepout_size / 2}] $row_top \
               [expr {$keepout_centre + $keepout_size / 2}] [expr {$row_top + $keepout_size}]]
create_blockage -region $keepout
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# the rows are cut there too, or taps would land in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set name [$row getName]
  set west_sites [expr {($x1 - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# replay srams
# each pair goes over the partition that its read data feeds, the lower lk_tx_data bits west
# and mirrored so that both pin edges face the channel between them
set sram_master [[lindex [macros_of fakeram_256x128] 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pair_channel 17.28
set north_band 10.8
set sram_y [snap [expr {$die_height - $north_band - $sram_height}] 2.16]
set module_of {}
dict for {module inst} $partitions {
  dict set module_of [$inst getName] $module
}
set pairs {}
foreach sram [macros_of fakeram_256x128] {
  set modules {}
  set bits {}
  foreach hit [reach [pins_of $sram rd_out*] forward 8] {
    if {[lindex $hit 0] eq "pin" && [string match {lk_tx_data\[*} [lindex $hit 2]]} {
      lappend modules [dict get $module_of [lindex $hit 1]]
      lappend bits [bit_index [lindex $hit 2]]
    }
  }
  if {[llength $modules] == 0} {
    error "[$sram getName]: its read data reaches no partition"
  }
  dict lappend pairs [median $modules] [list $sram [median $bits]]
}
dict for {module members} $pairs {
  if {[llength $members] != 2} {
    error "partition $module has [llength $members] replay srams, not 2"
  }
  lassign [lsort -real -index 1 $members] west east
  set centre [expr {[dict get $partition_x $module] + $partition_width / 2}]
  set west_x [snap [expr {$centre - $pair_channel / 2 - $sram_width}] 0.432]
  set east_x [snap [expr {$centre + $pair_channel / 2}] 0.432]
  place_macro -macro_name [[lindex $west 0] getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [[lindex $east 0] getName] -location [list $east_x $sram_y] -orientation R0
  puts "floorplan: partition $module, srams [[lindex $west 0] getName] at $west_x and [[lindex $east 0] getName] at $east_x"
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 3

# rows in the gap under each partition for the phy port buffers, with a tap at each end and
# at most 25 um apart; the grid's M5 straps stop about 0.25 um short of the die's edge and
# 0.5 um short of a partition, so the rows at both ends are left out, as their outer rails
# would have no strap
set site_object [[lindex [$block getRows] 0] getSite]
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set gap_rows [expr {int(round($south_gap * $dbu) / $row_height) - 1}]
dict for {module x} $partition_x {
  set x0 [expr {round($x * $dbu)}]
  set sites [expr {round($partition_width * $dbu) / $site_width}]
  set x1 [expr {$x0 + $sites * $site_width}]
  set tap_sites [expr {$tap_width / $site_width}]
  set steps [expr {int(ceil(double($x1 - $x0 - $tap_width) / (25.0 * $dbu)))}]
  for {set row 1} {$row < $gap_rows} {incr row} {
    set y [expr {$row * $row_height}]
    set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block GAP_ROW_${module}_$row $site_object $x0 $y $orient HORIZONTAL $sites $site_width
    for {set step 0} {$step <= $steps} {incr step} {
      set site_index [expr {($sites - $tap_sites) * $step / $steps}]
      set tap [odb::dbInst_create $block $tap_master GAP_TAP_${module}_${row}_$step]
      $tap setOrient $orient
      $tap setLocation [expr {$x0 + $site_index * $site_width}] $y
      $tap setPlacementStatus FIRM
    }
  }
}
puts "floorplan: [expr {$gap_rows - 1}] rows under each partition"

# phy pins straight under the partition pins that they connect to
dict for {module inst} $partitions {
  foreach iterm [concat [pins_of $inst phy_tx_data*] [pins_of $inst phy_rx_data*] \
                   [pins_of $inst rx_clk] [pins_of $inst rx_rst_n]] {
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "back"}]
    set ports [lsearch -all -inline -index 0 [reach [list $iterm] $direction 2] port]
    if {[llength $ports] != 1} {
      error "[$inst getName]/[pin_name $iterm] reaches [llength $ports] ports"
    }
    set box [$iterm getBBox]
    place_pin -pin_name [lindex $ports 0 1] -layer $pin_layer -force_to_die_boundary \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] 0]
  }
}

# fabric slices over their partitions, test pins in the outer channels and the rest in the
# middle one
set slice_inset 4.32
dict for {module x} $partition_x {
  set low [expr {240 * $module}]
  set high [expr {$low + 239}]
  place_pin_row [interleave [bus_bits fab_tx_data $low $high] [bus_bits fab_rx_data $low $high]] north \
    [expr {$x + $slice_inset}] [expr {$x + $partition_width - $slice_inset}] $pin_layer
}
set gaps {}
for {set module 0} {$module < 3} {incr module} {
  lappend gaps [list [expr {[dict get $partition_x $module] + $partition_width - $slice_inset + 0.5}] \
                  [expr {[dict get $partition_x [expr {$module + 1}]] + $slice_inset - 0.5}]]
}
place_pin_row [list {*}[bus_bits scan_in 0 3] {*}[bus_bits scan_out 0 3] test_mode scan_en \
                 {*}[bus_bits scan_in 4 7] {*}[bus_bits scan_out 4 7]] \
  north {*}[lindex $gaps 0] $pin_layer
place_pin_row [list {*}[bus_bits scan_in 8 11] {*}[bus_bits scan_out 8 11] \
                 {*}[bus_bits scan_in 12 15] {*}[bus_bits scan_out 12 15] \
                 {*}[bus_bits scan_in 16 19] {*}[bus_bits scan_out 16 19]] \
  north {*}[lindex $gaps 2] $pin_layer
set middle [list core_clk core_rst_n axi_rst_n axi_clk_phase fab_tx_valid fab_tx_first fab_tx_credit \
              fab_rx_valid fab_rx_first fab_rx_credit fab_link_up]
foreach name [unplaced_ports] {
  if {$name ni $middle} {
    lappend middle $name
  }
}
place_pin_row $middle north {*}[lindex $gaps 1] $pin_layer

# scan cells of the top's own registers
lassign [scan_swap scan_en] swapped muxed
puts "floorplan: [gate_test_enables scan_en] clock gates of register enables take scan_en as test enable"
puts "floorplan: $swapped flops swapped to scan flops, $muxed with a scan mux"
set left [unscanned_flops]
if {[llength $left] > 0} {
  error "floorplan: flops left without scan: [lrange $left 0 9]"
}

save_stage $build floorplan
