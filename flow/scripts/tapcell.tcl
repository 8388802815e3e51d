# Taps, macro keep-outs and partial blockages at the macros' pin edges

set keep_out 5.0
set pin_band 20.0
set pin_band_density 50

# Rows are cut 5 um around every macro, and rows left shorter than 14 um
# are removed, because a tap cannot serve them from both ends.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 14

# Pin-dense edges
# Both long edges of every SRAM carry a pin each 6 um or so (dout1 on one,
# din0, dout0, wmask0 and addr0 on the other). A band beside each is kept
# half empty in global placement, so that the capture and address registers
# find room there. The detailed placer cannot take partial blockages, so
# they go before it (pre_detail_place.tcl). After it, hard blockages over
# the bands' free sites keep the tree's and the repairs' buffers out, until
# the ECO stage removes them ahead of the fillers (post_detail_place.tcl,
# eco.tcl, scripts/pin_band_density.tcl).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu) - $keep_out - $pin_band}]
  set y1 [expr {[$box yMin] / double($dbu) - $keep_out}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_band_density
  set y0 [expr {[$box yMax] / double($dbu) + $keep_out}]
  set y1 [expr {[$box yMax] / double($dbu) + $keep_out + $pin_band}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_band_density
}
