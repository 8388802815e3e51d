# Clock gate copies on the routed database (POST_DETAIL_ROUTE_TCL)
#
# A gated clock net over the mend's slew bar at ss on the extracted wires
# gets a copy of its clock gate for half of its loads
# (vdec_mend::clone_gate, flow/scripts/eco_mend.tcl), and the copies are
# legalized and routed here. The ECO stage leaves clock nets to the tree
# stage, and the detailed route can lengthen a gated net after the tree
# stage has judged it on estimates. The copies' loads get their clock
# earlier, and hold from them falls by as much, so the ECO stage that
# follows must time them on their own routed wires; it does, since it
# starts a session of its own with a new global route and extraction.
# Made inside the ECO stage's session, after its first extraction, the
# copies stopped its repair_design with EST-0104 (inconsistent parasitics
# state).
#
# The stage writes vdec_clock_gates.txt with one line for each copy.

source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router's incremental mode in vdec_eco::place_and_route needs a
# global route in the session
global_route -congestion_iterations 30 -allow_congestion
vdec_eco::extract

set before [vdec_eco::net_signatures]
set cells_before [vdec_eco::cell_state]
set lines {}
foreach net [vdec_eco::electrical_nets $::vdec_eco::mend_slew] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set name [$net getName]
  set slew [vdec_mend::worst_slew $net]
  set moved [vdec_mend::clone_gate $net]
  if { $moved > 0 } {
    set line [format "clock net %s at %.3f ns at ss: %d of its loads on a copy of its gate" $name $slew $moved]
  } else {
    set line [format "clock net %s at %.3f ns at ss: driven by no clock gate, left as it is" $name $slew]
  }
  utl::info FLW 1000 $line
  lappend lines $line
}
set report [open $::env(REPORTS_DIR)/vdec_clock_gates.txt w]
puts $report "# Clock gate copies after the detailed route (flow/scripts/post_detail_route.tcl), bar [format %.2f $::vdec_eco::mend_slew] ns at ss"
foreach line $lines {
  puts $report $line
}
close $report
set copies [llength [lsearch -all $lines "*on a copy of its gate"]]
utl::info FLW 1001 "Detailed route: $copies clock gates copied"
if { $copies > 0 } {
  set antenna_rounds [vdec_eco::place_and_route "gates" $before $cells_before]
  utl::info FLW 1002 "Detailed route: clock gate copies routed, $antenna_rounds antenna repair rounds"
}
