# Before the clock tree

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Own trunk up to the branch gates; the tree builder builds below the gates
source [file join [file dirname [info script]] clock_structure.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
vdec_clock::macro_leaves
vdec_trunk::build
detailed_placement
vdec_trunk::hold
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [lmap net [vdec_trunk::tree_nets] {$net getName}] " "]]]
utl::info FLW 958 "Tree built below [llength [vdec_trunk::tree_nets]] clock nets."
