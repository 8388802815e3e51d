# Routed-database ECO, before the fill cells (PRE_FILLCELL_TCL)
#
# The tree, hold and setup repairs ran on placement parasitics, and routed
# wires differ from them most round the macros. This stage extracts the
# routed database, repairs slew, setup and hold on the extracted
# parasitics, moves only new and resized cells, and routes again only the
# nets whose pins changed or moved, in two rounds. It writes 5_2_eco.odb
# and the reports vdec_eco_before_summary.txt, vdec_eco_gates_summary.txt
# (where round 1 copies a clock gate), vdec_eco_round2_summary.txt,
# vdec_eco_summary.txt and vdec_eco_pin_bands.txt.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] design_names.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]
source [file join [file dirname [info script]] route_retry.tcl]

namespace eval vdec_eco {
  variable spef_index 0
  variable scripts [file dirname [file normalize [info script]]]

  # Parasitics of the routed wires, extracted from a saved copy of the
  # database in sessions of their own (flow/scripts/extract.tcl): the slow
  # corner with the kit's maximum rules and the fast corner with its
  # minimum rules, as sign-off extracts them. With the platform's nominal
  # rules for both, this stage read +0.062 ns of setup at ss where
  # sign-off read -0.144 ns on the same database (run r19).
  proc extract {} {
    variable spef_index
    variable scripts
    incr spef_index
    set odb $::env(RESULTS_DIR)/5_2_eco_extract_$spef_index.odb
    write_db $odb
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set threads [expr {max(1, [thread_count] / 2)}]
    set commands {}
    set outputs {}
    foreach {corner extreme} {slow max fast min} {
      set spef $::env(RESULTS_DIR)/5_2_eco_${spef_index}_$corner.spef
      set log $::env(RESULTS_DIR)/5_2_eco_${spef_index}_$corner.log
      lappend outputs $corner $spef $log
      lappend commands "env VDEC_EXTRACT_ODB=$odb VDEC_EXTRACT_SPEF=$spef\
 VDEC_EXTRACT_RULES=$rules.$extreme.calibre $::env(OPENROAD_EXE) -no_splash -exit\
 -threads $threads [file join $scripts extract.tcl] > $log 2>&1 &"
    }
    # Both corners side by side; wait returns when both have ended
    exec bash -c "[join $commands "\n"]\nwait"
    file delete $odb
    foreach {corner spef log} $outputs {
      if { ![file exists $spef] || [file size $spef] == 0 } {
        utl::error FLW 944 "ECO: extraction for the $corner corner wrote no SPEF; see $log"
      }
      read_spef -corner $corner $spef
    }
  }

  # What a net's routing depends on: its pins' cells, masters and places
  proc signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  # Nets with a pin over a tightened slew limit or a driver over a
  # tightened capacitance limit, at ss on the extracted wires. The limits
  # are those of the SDC (0.75 ns, and the cells' own capacitance limits)
  # less the flow's margins, so that the reroute of the repaired nets does
  # not leave them over the bar.
  proc electrical_nets {slew_limit} {
    set_max_transition $slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
      if { ![string match "*VIOLATED*" $line] } {
        continue
      }
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if { $pin ne "" } {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      } elseif { [set port [[ord::get_db_block] findBTerm $name]] ne "NULL" } {
        set net [$port getNet]
      } else {
        utl::warn FLW 946 "ECO: no pin or port $name for a slew or capacitance miss"
        continue
      }
      dict set nets [$net getName] $net
    }
    set_max_transition 0.75 [current_design]
    return [dict values $nets]
  }

  proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  # Loads of a net that lie nearer to the given point than to the driver,
  # antenna diodes included, so that the driver's wire no longer reaches them
  proc far_loads {net point} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set origin [centre_of [list $driver]]
    set found {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver || [$iterm isSpecial] } {
        continue
      }
      set place [centre_of [list $iterm]]
      if { [distance $place $point] < [distance $place $origin] } {
        lappend found $iterm
      }
    }
    return $found
  }

  # A buffer for the loads round a point, placed at their centre. Without
  # a name of its own, insert_buffer crashed in the hierarchical database
  # (odb's makeNewName); the name given gets a number appended.
  proc split_net {net point master} {
    set loads [far_loads $net $point]
    set pins {}
    foreach iterm $loads {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        utl::warn FLW 947 "ECO: no timing pin for $name"
        return 0
      }
      lappend pins $pin
    }
    if { [llength $loads] == 0 } {
      return 0
    }
    lassign [centre_of $loads] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -buffer_name eco_split -net_name eco_split -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    return [llength $loads]
  }

  # The farthest load of a net from its driver
  proc farthest_load {net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set origin [centre_of [list $driver]]
    set best ""
    set best_distance -1
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver || [$iterm isSpecial] } {
        continue
      }
      set place [centre_of [list $iterm]]
      if { [distance $place $origin] > $best_distance } {
        set best $place
        set best_distance [distance $place $origin]
      }
    }
    return $best
  }

  # Nets over the antenna ratio in a check_antennas report
  proc antenna_nets {report} {
    set nets {}
    if { ![file exists $report] } {
      return {}
    }
    set handle [open $report]
    set net ""
    while { [gets $handle line] >= 0 } {
      if { [regexp {^Net: (\S+)} $line -> name] } {
        set net $name
      } elseif { $net ne "" && [string match *VIOLATED* $line] } {
        dict set nets $net 1
      }
    }
    close $handle
    return [dict keys $nets]
  }

  # Data and clock pins of the engines' adaptation loop registers
  proc loop_pins {} {
    set found {}
    foreach engine [::vdec_names::engines] {
      if { [regexp {^(clkbuf|delaybuf|clkload|clock_delay)_} $engine] } {
        continue
      }
      set pattern [::vdec_names::loop_pattern $engine]
      foreach inst [[ord::get_db_block] getInsts] {
        if { [regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
          set name [string map {\\ {}} [$inst getName]]
          lappend found [get_pins $name/D] [get_pins $name/CLK]
        }
      }
    }
    return $found
  }

  proc signal_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend found $net
      }
    }
    return $found
  }

  proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
  }


  # Legalization with only new and resized cells free, removal of the wires
  # of every net whose pins changed or moved (before: net name to
  # signature, cells_before: cell_state), the incremental global route,
  # the detailed route and the antenna rounds. Returns the number of
  # antenna rounds.
  proc place_and_route {label before cells_before} {
    # Only new and resized cells move in legalization
    global_route -start_incremental
    set cells_after [vdec_eco::cell_state]
    set locked {}
    set moving 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      incr moving
      # Tie cells stay free, so that the legalizer keeps their padding. A
      # locked branch_always_always35_tie failed the padding check in runs
      # r22 and r23 (DPL-0011), and the legalization with every cell free
      # that followed left a pin without access in r23's route (DRT-1231).
      if { [string match *conb_1 [[$inst getMaster] getName]] } {
        continue
      }
      if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set moving [expr {$moving - [llength $locked]}]
    set locked_fit [expr {![catch {detailed_placement} message]}]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    # Where new cells found no room among the locked ones (DPL-0036 on a
    # dense trial), the legalizer may move their neighbours too
    if { !$locked_fit } {
      utl::warn FLW 943 "ECO: legalization with unchanged cells locked failed ($message); legalizing with all cells free"
      detailed_placement
    }
    # A locked tie cell's padding is not kept free by the legalizer, and in
    # run r22 a new cell abutted branch_always_always35_tie (DPL-0011), so on
    # a failed check the placement is legalized again with every cell free
    if { [catch {check_placement -verbose} message] } {
      utl::warn FLW 941 "ECO: placement check failed with unchanged cells locked ($message); legalizing with all cells free"
      detailed_placement
      check_placement -verbose
    }

    # Wires of nets whose pins changed or moved go, so the router makes them anew
    set rerouted 0
    foreach net [vdec_eco::signal_nets] {
      set name [$net getName]
      if { [dict exists $before $name] && [dict get $before $name] eq [vdec_eco::signature $net] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
    utl::info FLW 942 "ECO $label: $moving cells new or changed, $rerouted nets to route again"

    # In run r18 the incremental route counted met4's demand again on met5
    # (6,447 -> 71,548) and reported an overflow of 65,534 on one edge, where
    # the whole route that followed had none; that stopped the global-route
    # stage. The router's report stays in the log here, and the detailed
    # router judges the wires.
    global_route -end_incremental -allow_congestion -verbose

    # The database ahead of the route, so that a stop in it (DRT-1231 in
    # runs r23 and r24) can be studied without the stage's repairs
    write_db $::env(RESULTS_DIR)/5_2_eco_before_route_[string map {" " _} $label].odb

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    vdec_route_retry::run $route_args [glob -nocomplain $::env(LOG_DIR)/*.tmp.log] $cells_before $::env(RESULTS_DIR)
    set antenna_rounds 0
    # -allow_congestion as in revision B's ECO (eco/splice.tcl), where the
    # repair's reroute without it stopped the detailed route with DRT-0352
    while { [check_antennas] && $antenna_rounds < 3 } {
      repair_antennas -allow_congestion
      vdec_route_retry::run $route_args [glob -nocomplain $::env(LOG_DIR)/*.tmp.log] $cells_before $::env(RESULTS_DIR)
      incr antenna_rounds
    }
    return $antenna_rounds
  }
}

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
# The mend's slew bar (flow/scripts/eco_mend.tcl), which the gate copies
# of round 1 also use
set mend_slew 0.72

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

  # Gated clock nets over the mend's slew bar on the extracted wires: each
  # whose gate is at its largest size gets a copy of the gate for half of
  # its loads (vdec_mend::clone_gate). The loads' clocks then come
  # earlier, and hold from them falls by as much, so the copies are routed
  # and extracted ahead of the round's repairs, which then time them on
  # their own wires.
  if { $round == 1 } {
    array unset before
    array set before {}
    foreach net [vdec_eco::signal_nets] {
      set before([$net getName]) [vdec_eco::signature $net]
    }
    set cells_before [vdec_eco::cell_state]
    set cloned 0
    foreach net [vdec_eco::electrical_nets $mend_slew] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set name [$net getName]
      set slew [vdec_mend::worst_slew $net]
      set moved [vdec_mend::clone_gate $net]
      if { $moved > 0 } {
        utl::info FLW 1000 [format "ECO round 1: clock net %s at %.3f ns, %d loads on a copy of its gate" $name $slew $moved]
        incr cloned
      }
    }
    utl::info FLW 1001 "ECO round 1: $cloned clock gates copied"
    if { $cloned > 0 } {
      vdec_eco::place_and_route "gates" [array get before] $cells_before
      global_route -congestion_iterations 30 -allow_congestion
      estimate_parasitics -global_routing
      vdec_eco::extract
      vdec_report::write eco_gates extracted
    }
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
