# Before detailed placement

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The detailed placer takes partial blockages for full ones and then finds
# the taps inside them out of their rows. They have shaped the global
# placement at the macros' pin edges by now, so we remove them, with the
# soft channel blockages. After detailed placement, hard blockages over the
# bands' free sites take their place (post_detail_place.tcl).
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

# The engine regions have kept each engine beside its buffers during global
# placement. Buffers added since then belong to no region, and the detailed
# placer could not fit them among the regions' members, so the regions go too.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
