# Before the clock tree

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Own trunk up to the branch gates
source [file join [file dirname [info script]] clock_structure.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
vdec_clock::macro_leaves
# Each leaf gate drives one clock buffer at its registers (run r18 put two
# levels of clkbuf_16 under every leaf gate); the tree builder builds only
# above the leaf gates
vdec_clock::leaf_buffers
set ::vdec_trunk::leaf_buffers 1
vdec_trunk::build
detailed_placement
vdec_trunk::hold
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [lmap net [vdec_trunk::tree_nets] {$net getName}] " "]]]
utl::info FLW 958 "Tree built below [llength [vdec_trunk::tree_nets]] clock nets."
