# Before global routing

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer adjustments
# The channel above the transpose macro carries the spine's east-west
# traffic on met1 and met3, so met1 keeps the stock 0.2 and met3 gets more.
# met2 keeps the stock 0.2 as well. With 0.3, global route after the tree
# left 49 overflowing edges after 25 passes, 41 of them vertical, in the
# lower centre channel and at the mouths of the side channels.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3-met5 0.1

# The IDCT multipliers crowd the 80 um channel between the transpose macro
# and the buffer macro above it, and its east end overflowed on met1 and
# met3. We clear the last 70 um of the channel with a blockage for one
# legalization and then remove it, so that only those cells move.
set block [ord::get_db_block]
set transpose [[$block findInst u_idct/u_transpose/u_macro] getBBox]
set above ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] >= [$transpose yMax] && [$box xMin] < [$transpose xMax] && [$box xMax] > [$transpose xMax] } {
    set above [expr {$above eq "" ? [$box yMin] : min($above, [$box yMin])}]
  }
}
if { $above eq "" } {
  error "global route: no macro above the transpose macro's east end"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [odb::dbBlockage_create $block [expr {[$transpose xMax] - 70 * $dbu}] [$transpose yMax] [$transpose xMax] $above]
detailed_placement
odb::dbBlockage_destroy $channel
