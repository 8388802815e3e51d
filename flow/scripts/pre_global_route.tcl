# Before global routing

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer adjustments
# met1 carried 45% of the wire in the first detailed route (run r08), and
# the router's shorts were mostly on met1, so met1 gets 0.3. With 0.45 and
# the side channels' mouths open, global route did not converge (run r10);
# with 0.3 and the mouths blocked it did (run r11). met2 keeps the stock
# 0.2: with 0.3, global route after the tree left 49 overflowing edges
# after 25 passes, 41 of them vertical, in the lower centre channel and at
# the mouths of the side channels (run r07).
set_global_routing_layer_adjustment met1 0.3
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

# Global route stopped with GRT-0183 (heap underflow in 3D maze routing) on
# an IDCT row-pass clock net once the tree's buffers stood beside their
# loads (run r12). The tree's non-default rules come off every net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 932 "$ndr_nets nets lose their non-default rule before global route"
