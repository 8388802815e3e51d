# Routed-database ECO, before the fill cells (PRE_FILLCELL_TCL)
#
# The tree, hold and setup repairs ran on placement parasitics, and routed
# wires differ from them most round the macros. This stage extracts the
# routed database, repairs slew, setup and hold on the extracted
# parasitics, moves only new and resized cells, and routes again only the
# nets whose pins changed or moved, in two rounds. It writes 5_2_eco.odb
# and the reports vdec_eco_before_summary.txt, vdec_eco_round2_summary.txt,
# vdec_eco_summary.txt and vdec_eco_pin_bands.txt.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set dbu [$block getDbUnitsPerMicron]

# The fill-cell stage gets neither repair margin from the flow's settings,
# and on run r20 this stage's repairs ran without them (its hold repair
# stopped at +1 ps, and sign-off read -8 ps at ff). The hold margin here is
# wider than the flow's 0.03 ns: the route after this stage's repairs moved
# two scan endpoints of the register file at ss from at least +0.03 ns to
# -0.020 ns (the trial of this stage on run r21's routed database), and
# sign-off read hold at tt -0.026 ns where this stage, which times ss and
# ff only, saw none.
foreach {name value} {SETUP_SLACK_MARGIN 0.15} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
set ::env(HOLD_SLACK_MARGIN) 0.08
set slew_limit [expr {0.75 * (1 - $::env(SLEW_MARGIN) / 100.0)}]
# The mend's slew bar (flow/scripts/eco_mend.tcl), which the clock gate
# copies after the detailed route also use (flow/scripts/post_detail_route.tcl)
set mend_slew $::vdec_eco::mend_slew

# One round. A second one, which estimated its changes from placement,
# left 12 nets that its repairs had made without wires in run r21: the
# router's incremental mode, started after those repairs, never saw them.
# With the global route made anew for it, repair_design stopped with
# RSZ-0074 (trial on run r20's database).
# The own check's bar is 0.7 ns; the trim aims under it by what the
# reroute of the trimmed nets may move. It is off unless VDEC_CLOCK_TRIM
# is 1: in run r23 the route after it stopped twice on a pin without access
# (DRT-1231) and, routed again, stalled at 434 violations, where the same
# stage without it routed as in run r22.
set clock_trim_width 0.6
set clock_trim [expr {[info exists ::env(VDEC_CLOCK_TRIM)] ? $::env(VDEC_CLOCK_TRIM) : 0}]
set antenna_nets {}
set loop_pins [vdec_eco::loop_pins]
set loop_reserve 0.9
set rounds 1
for {set round 1} {$round <= $rounds} {incr round} {
  # The repairs estimate the nets that they change from the global
  # router's routes, which the router keeps up to date as they change. The
  # global route is made anew for that, and the extracted parasitics then
  # replace the estimates of every net. Inside the router's incremental
  # mode, repair_timing stopped with RSZ-0074 after a pin swap on a routed
  # trial (a route that reached one of the net's two pins), and without a
  # global route in the session it crashed in the router's net callback.
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  vdec_eco::extract
  if { $round == 1 } {
    vdec_report::write eco_before extracted
  } else {
    vdec_report::write eco_round$round extracted
  }


  # Nets and cells as routed
  array unset before
  array set before {}
  foreach net [vdec_eco::signal_nets] {
    set before([$net getName]) [vdec_eco::signature $net]
  }
  set cells_before [vdec_eco::cell_state]

  # Slew and capacitance on the extracted wires. repair_design on
  # global-route estimates visits every net and took about 600 nets a
  # minute here, so it works only on the nets found over the limits less
  # the flow's margins, with every other net dont_touch for the call.
  # repair_design leaves clock nets alone. A clock buffer for a clock net's
  # far loads made the always-enabled branch's latest registers 0.5 ns
  # later in run r21, which broke port skew and the clock spread and left
  # the new buffer's own input at 1.005 ns, so clock nets are left to the
  # tree stage.
  set held {}
  array unset wanted
  array set wanted {}
  foreach net [vdec_eco::electrical_nets $slew_limit] {
    if { [$net getSigType] ne "CLOCK" } {
      set wanted([$net getName]) 1
    }
  }
  foreach net [vdec_eco::signal_nets] {
    if { ![info exists wanted([$net getName])] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 945 "ECO round $round: [array size wanted] signal nets over the slew or capacitance limit less the margins"
  # repair_design also readies the legalizer, which insert_buffer needs
  # after a global route (it stopped with SIGFPE in Opendp::legalCellPos)
  repair_design_helper
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Clock trim at ss on the extracted wires (flow/scripts/clock_trim.tcl),
  # ahead of the setup and hold repairs, which then see the trimmed clocks.
  # It comes after repair_design, since insert_buffer needs the legalizer
  # that repair_design readies.
  if { $round == 1 && $clock_trim } {
    vdec_trim::run clk slow $clock_trim_width 3 40
  }

  # Nets left over the antenna ratio by the last reroute. Their diodes no
  # longer reach the ratio (44 diodes on one net of run r20), so the wire
  # is cut by a buffer for the loads at its far end.
  foreach name $antenna_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set moved [vdec_eco::split_net $net [vdec_eco::farthest_load $net] sky130_fd_sc_hd__buf_4]
    utl::info FLW 949 "ECO round $round: antenna net $name split, $moved far loads on a new buffer"
  }

  # Setup with the flow's margin, and with the loop reserve on the loop
  # registers. A pin's clock uncertainty replaces the clock's own, so the
  # clock's share is measured at one register first.
  set loop_data [lindex $loop_pins 0]
  set loop_clocks [lmap {data clock} $loop_pins {set clock}]
  set slack_clock [get_property $loop_data slack_max]
  set_clock_uncertainty -setup 0 [lindex $loop_clocks 0]
  set clock_uncertainty [expr {[get_property $loop_data slack_max] - $slack_clock}]
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $loop_reserve - $::env(SETUP_SLACK_MARGIN)}] $loop_clocks
  utl::info FLW 953 "ECO round $round: [llength $loop_clocks] loop registers repaired to [format %.3f $loop_reserve] ns (clock uncertainty [format %.3f $clock_uncertainty] ns)"
  repair_timing_helper -setup -max_iterations 300
  unset_clock_uncertainty -setup $loop_clocks
  repair_timing_helper -setup -max_iterations 300
  repair_timing_helper -hold

  # repair_timing -hold can leave endpoints short of the margin (RSZ-0064,
  # the scan_in[3] port's path at ff on run r20). Each gets a delay cell in
  # front of its pin where setup has a nanosecond to spare.
  # Path ends go stale once a pin's slack is asked for, so the endpoints
  # are listed first.
  set hold_ends {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
      dict set hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  set hold_cells 0
  dict for {name slack} $hold_ends {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup eq "INF" || $setup < 1.0 } {
      utl::warn FLW 950 "ECO round $round: hold at $name ($slack ns) left, setup slack $setup ns"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [vdec_eco::centre_of [list [$inst findITerm [get_property $pin lib_pin_name]]]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -buffer_name eco_hold -net_name eco_hold -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr hold_cells
  }
  utl::info FLW 951 "ECO round $round: $hold_cells delay cells for hold"

  set antenna_rounds [vdec_eco::place_and_route "round $round" [array get before] $cells_before]
  set antenna_report $::env(REPORTS_DIR)/eco_antennas_round$round.log
  check_antennas -report_file $antenna_report
  set antenna_nets [vdec_eco::antenna_nets $antenna_report]
  utl::info FLW 952 "ECO round $round: [llength $antenna_nets] nets over the antenna ratio after $antenna_rounds repair rounds"
}

# Mend on the routed wires (flow/scripts/eco_mend.tcl): setup under
# 0.05 ns and slew over 0.72 ns at ss, read on a new extraction. A resized
# driver is judged on its net's old wire, and the net's new route can load
# it more, so each pass starts on a new extraction of the last pass's route
# and the mend runs again until a pass finds nothing to change, at most
# three passes.
set mend_passes 3
for {set pass 1} {$pass <= $mend_passes} {incr pass} {
  vdec_eco::extract
  if { $pass == 1 } {
    vdec_report::write eco_routed extracted
  }
  array unset before
  array set before {}
  foreach net [vdec_eco::signal_nets] {
    set before([$net getName]) [vdec_eco::signature $net]
  }
  set cells_before [vdec_eco::cell_state]
  set mended [vdec_mend::run 0.05 $mend_slew slow]
  utl::info FLW 985 "ECO mend pass $pass: $mended cells resized or added"
  if { $mended == 0 } {
    break
  }
  set antenna_rounds [vdec_eco::place_and_route "mend $pass" [array get before] $cells_before]
  set antenna_report $::env(REPORTS_DIR)/eco_antennas_mend$pass.log
  check_antennas -report_file $antenna_report
  utl::info FLW 986 "ECO mend pass $pass: [llength [vdec_eco::antenna_nets $antenna_report]] nets over the antenna ratio after $antenna_rounds repair rounds"
}
if { $mended > 0 } {
  utl::warn FLW 998 "ECO mend: pass $mend_passes still changed $mended cells; their route is not judged again by the mend"
}
file copy -force $antenna_report $::env(REPORTS_DIR)/eco_antennas.log

# Pin bands as the ECO leaves them, then the guard blockages go. The filler
# cells that follow this stage must fill the bands' free sites too, or the
# wells there break up.
source [file join [file dirname [info script]] .. .. scripts pin_band_density.tcl]
vdec_bands::report $block $::env(REPORTS_DIR)/vdec_eco_pin_bands.txt
utl::info FLW 997 "[vdec_bands::release $block] pin band guard blockages removed ahead of the fillers"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
vdec_eco::extract
vdec_report::write eco extracted
