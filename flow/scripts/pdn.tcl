# Power grid: met1 rails, met4 and met5 straps, fed at the west and east ends of met5
#
# The parent feeds us only at the ends of the met5 straps, so the middle of
# the core is the point farthest from any feed. The IDCT, dequantizer and
# transpose sit there in the spine, and placement also spreads the
# dequantizer and output stage down the centre column to the south edge.
# Half of a load at the centre crosses 1.6 mm of met5 (0.0285 ohm/sq) from
# each side. At the timer's default activity the placed design draws 290 mW
# (the floorplan's power map puts 116 mW of it in the spine), and with
# 1.6 um straps every 54.4 um outside the spine the south centre dropped
# 1.9% of 1.8 V. So every band gets a 3.2 um strap of each net every
# 27.2 um, and the spine 4.8 um.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine band, between the two rows of buffer macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set spine_bottom {}
set spine_top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    continue
  }
  if { [$inst getOrient] eq "R0" } {
    set edge [[$inst getBBox] yMax]
    set spine_bottom [expr {$spine_bottom eq "" ? $edge : max($spine_bottom, $edge)}]
  } else {
    set edge [[$inst getBBox] yMin]
    set spine_top [expr {$spine_top eq "" ? $edge : min($spine_top, $edge)}]
  }
}
if { $spine_bottom eq "" || $spine_top eq "" } {
  error "pdn: the two rows of buffer macros are not placed"
}
set spine_bottom [expr {($spine_bottom - $core_y) / double($dbu)}]
set spine_top [expr {($spine_top - $core_y) / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5: 3.2 um south and north of the spine, 4.8 um over it, every 27.2 um
set pitch 27.2
set south_count [expr {int(($spine_bottom - 13.6) / $pitch)}]
set spine_offset [expr {13.6 + $south_count * $pitch}]
set spine_count [expr {int(($spine_top - $spine_offset) / $pitch) + 1}]
set north_offset [expr {$spine_offset + $spine_count * $pitch}]
set north_count [expr {int(($core_height - $north_offset - 13.6) / $pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch $pitch -spacing 10.4 \
  -offset 13.6 -number_of_straps $south_count -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 4.8 -pitch $pitch -spacing 8.8 \
  -offset $spine_offset -number_of_straps $spine_count -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch $pitch -spacing 10.4 \
  -offset $north_offset -number_of_straps $north_count -extend_to_boundary

# SRAM rings join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {5.0 5.0 5.0 5.0}
add_pdn_connect -grid sram -layers {met4 met5}
