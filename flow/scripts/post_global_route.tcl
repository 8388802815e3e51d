# After global routing: the SRAM clock pins padded, antennas, the tree settled, then the stage's report

# The placement estimates take an SRAM clock pin's wire from the macro, not
# from the pin, and the balancing after the tree left those pins 0.6 to
# 1.0 ns early on the global router's wires (run r14: clk1 of a buffer
# macro at 6.89 ns against registers from about 7.8 ns). Each SRAM clock pin
# that is early against the registers' mean rising arrival by more than a
# stage gets delay stages at the pin, and the router routes them.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Setup and hold on the router's estimates, before the detailed route. The
# tree's repair works on placement estimates, which read a long data net
# of the IDCT column pass (six wire buffers over 650 um) 2 ns faster than
# the router's wires did (a trial of run r20: +0.36 ns on placement
# estimates, -1.73 ns at global route, 11 endpoints). In run r19 the slack
# at global route and after the detailed route differed by 35 ps, so the
# repair is made here, on the few endpoints that miss, with the flow's
# margins, and routed incrementally. Repair runs first in this stage: after
# the SRAM pins' padding and the balancing below, which edit the netlist
# through the database, repair_timing stopped with EST-0104 (inconsistent
# parasitics state), outside the router's incremental mode as well as in it.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose
estimate_parasitics -global_routing


# Registers' mean arrival of clk at ss, and the SRAM clock pins
proc clock_sinks {} {
  set registers {}
  set macro_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { [[[$db_pin getInst] getMaster] isBlock] } {
      lappend macro_pins $pin
    } else {
      lappend registers [dict get $corners slow]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $macro_pins]
}
lassign [clock_sinks] mean macro_pins
global_route -start_incremental
set padded 0
foreach pin $macro_pins {
  set db_pin [sta::sta_to_db_pin $pin]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set early [expr {$mean - [dict get $rising clk slow]}]
  if { $early > 0.12e-9 } {
    set chain [vdec_balance::chain_for $early]
    if { [llength $chain] > 0 } {
      vdec_balance::insert_chain $db_pin $chain
      incr padded
    }
  }
}
utl::info FLW 962 "Global route: $padded SRAM clock pins padded towards the registers' mean of [format %.3f [expr {$mean * 1e9}]] ns"
detailed_placement
global_route -end_incremental

# A margin of 30% leaves room for the extraction at sign-off
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# The router's wires move whole branches of the tree against each other by
# up to half a nanosecond, in the long nets above the leaf gates (run r15).
# Padding every branch to the latest sink, as after the tree, raised the
# mean arrival by 0.7 ns and worsened setup (run r14). Here a branch that is
# early as a whole gets delay stages at its head, and a branch whose latest
# sink is late loses some, towards the registers' mean. This comes after
# antenna repair, so that its diodes and reroutes are in the wires measured.
estimate_parasitics -global_routing
lassign [clock_sinks] mean macro_pins
# The incremental route after the first pass ended with congestion in run
# r18 (613 delay stages added at once), and the stage stopped there. The
# passes now route incrementally allowing congestion, and the whole design
# is routed again after them, which stops the stage if overflow remains.
foreach pass {1 2 3} {
  global_route -start_incremental
  vdec_balance::settle clk clk slow 0.12e-9 $mean
  detailed_placement
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_settled.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# A delay stage at the head of a long tree net leaves that net ending at a
# small gate, which broke the antenna ratio on 17 clock nets of a trial, so
# antennas are repaired once more
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# Save before the report, so that a failing report costs no rerun of the router
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Pin band density
source [file join [file dirname [info script]] .. .. scripts pin_band_density.tcl]
vdec_bands::report [ord::get_db_block] $::env(REPORTS_DIR)/vdec_grt_pin_bands.txt

source [file join [file dirname [info script]] report_stage.tcl]
vdec_report::write grt global_routing
