source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# north strip: rails on M1 and M2, straps on M5 and M6 for the logic, M7 straps every
# 12.5 um that leave most of that layer to the signals, and the M8 and M9 mesh over the
# whole die; M8 and M9
# carry every ampere sideways from the bumps, 50 um apart, and are thin (about 0.35 ohm a
# square) with straps of 2 um at most, so each rail gets a 1.6 um strap every 5.28 um,
# at the spacing that wide straps need
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's default V6 arrays break its cut spacing, and its V8 arrays the GDS
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# replay srams: supply bars on M4 under the strip's M5 straps
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions: M7 straps down to their M6 pins and M8 straps up to the mesh; the drop
# analysis draws a partition's whole current from one of its M6 pins, so the M7 straps
# that cross it stand twice as dense as the partition's own M6 pitch
define_pdn_grid -name partition -voltage_domains Core -macro -cells lulua_fec -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 4.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

save_stage $build pdn
