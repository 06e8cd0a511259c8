source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc
suppress_message PPL 70

# the area with scan and repair, for the log; the repairs, the clock tree and the hold
# buffers add 4.5 % of area by placement and 13 % by the final layout, so the estimate
# holds halfway, at 8.7 % over the area with scan
set repair_growth 0.087
set synthesized 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area [expr {($synthesized + [scan_area_growth]) * (1 + $repair_growth)}]

# the outline was sized this way at RTL freeze, to 112.320 um square, and later releases keep
# it, since the top and the chip place the partition by its pins
set core_width 112.320
set core_height 112.320
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %.1f um2 synthesized, %.1f um2 with scan and repair, core %.3f x %.3f um, die %.3f x %.3f um" \
        $synthesized $area $core_width $core_height $die_width $die_height]

# deskew srams
# sram k, fed by lanes 4k to 4k+3, sits at the west side of that quarter of the core above
# the capture registers, its pins turned east to the quarter's logic
set capture_band 8.64
set quarter [expr {$core_width / 4}]
foreach sram [macros_of fakeregfile_64x64] {
  set lanes {}
  foreach hit [reach [pins_of $sram wdata_in*] back 6] {
    if {[lindex $hit 0] eq "port" && [string match {phy_rx_data\[*} [lindex $hit 1]]} {
      lappend lanes [expr {[bit_index [lindex $hit 1]] / 16}]
    }
  }
  if {[llength $lanes] == 0} {
    error "[$sram getName]: no phy_rx_data bit reaches its write data"
  }
  set k [expr {int([median $lanes]) / 4}]
  set x [snap [expr {$margin + $k * $quarter + 2.0}] 0.432]
  set y [snap [expr {$margin + $capture_band}] 2.16]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
  puts "floorplan: [$sram getName] over lanes [expr {4 * $k}] to [expr {4 * $k + 3}] at $x $y"
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 3

# south edge, lanes west to east with the receive clock and reset between lanes 7 and 8
set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    lappend south rx_clk rx_rst_n
  }
  set low [expr {16 * $lane}]
  lappend south {*}[interleave [bus_bits phy_tx_data $low [expr {$low + 15}]] \
                      [bus_bits phy_rx_data $low [expr {$low + 15}]]]
}
place_pin_row $south south 1.0 [expr {$die_width - 1.0}] $pin_layer

# north edge, link pins in the middle only: the top's power keep-out covers the ends of the
# north edges of two placements, which share this abstract
set pin_zone_end 20.0
set transmit_control [list lk_tx_valid lk_tx_first lk_tx_train {*}[bus_bits lk_tx_slot 0 7] \
                        {*}[bus_bits lk_tx_flags 0 2] lk_tx_search lk_tx_rd_start {*}[bus_bits lk_tx_rd_slot 0 7]]
set receive_control [list lk_rx_valid lk_rx_first {*}[bus_bits lk_rx_status 0 3] lk_rx_train \
                       {*}[bus_bits lk_rx_peer_slot 0 7] {*}[bus_bits lk_rx_peer_flags 0 2] lk_rx_lock \
                       lk_rx_ready {*}[bus_bits lk_rx_ready_slot 0 7]]
set north [list {*}[interleave [bus_bits lk_tx_data 0 119] [bus_bits lk_rx_data 0 119]] \
             {*}$transmit_control {*}[bus_bits scan_in 0 3] scan_en test_mode core_clk core_rst_n \
             {*}[bus_bits scan_out 0 3] {*}[bus_bits cfg_lane_en 0 15] {*}[bus_bits cfg_loss_limit 0 3] \
             {*}$receive_control \
             {*}[interleave [bus_bits lk_tx_data 120 239] [bus_bits lk_rx_data 120 239]]]
place_pin_row $north north [expr {$pin_zone_end + 0.5}] [expr {$die_width - $pin_zone_end - 0.5}] $pin_layer

set unplaced [unplaced_ports]
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}

# scan cells
lassign [scan_swap scan_en] swapped muxed
puts "floorplan: [gate_test_enables scan_en] clock gates of register enables take scan_en as test enable"
puts "floorplan: $swapped flops swapped to scan flops, $muxed with a scan mux"
set left [unscanned_flops]
if {[llength $left] > 0} {
  error "floorplan: flops left without scan: [lrange $left 0 9]"
}
puts [format "floorplan: utilization %.1f %%" [utilization]]

save_stage $build floorplan
