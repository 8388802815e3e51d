# Routed-database ECO, before the fill cells (PRE_FILLCELL_TCL)
#
# The tree, hold and setup repairs ran on placement parasitics, and routed
# wires differ from them most round the macros. This stage extracts the
# routed database, repairs setup and hold on the extracted parasitics, moves
# only new and resized cells, and routes again only the nets whose pins
# changed or moved. It writes 5_2_eco.odb and the reports
# vdec_eco_before_summary.txt and vdec_eco_summary.txt.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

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
  proc electrical_nets {} {
    set slew_limit [expr {0.75 * (1 - $::env(SLEW_MARGIN) / 100.0)}]
    set_max_transition $slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
      if { ![string match "*VIOLATED*" $line] } {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if { $pin eq "" } {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
    set_max_transition 0.75 [current_design]
    return [dict values $nets]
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
}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The repairs estimate the nets that they change from the global router's
# routes, which the router keeps up to date as they change. The global route
# is made anew for that, and the extracted parasitics then replace the
# estimates of every net. Inside the router's incremental mode, repair_timing
# stopped with RSZ-0074 after a pin swap on a routed trial (a route that
# reached one of the net's two pins), and without a global route in the
# session it crashed in the router's net callback.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
vdec_eco::extract
vdec_report::write eco_before extracted

# Nets and cells as routed
array set before {}
foreach net [vdec_eco::signal_nets] {
  set before([$net getName]) [vdec_eco::signature $net]
}
set cells_before [vdec_eco::cell_state]

# Clock: one balancing pass on the extracted wires, to the latest sink. It is
# off unless VDEC_ECO_BALANCE is 1: on run r13 the 700 delay stages that it
# placed by odb left the estimator's state behind, and repair_timing then
# stopped with EST-0104 (inconsistent parasitics state).
if { [info exists ::env(VDEC_ECO_BALANCE)] && $::env(VDEC_ECO_BALANCE) } {
  foreach {port clock} {clk clk reg_clk reg_clk} {
    vdec_balance::run $port $clock slow 0.12e-9
  }
  utl::info FLW 941 "ECO: $vdec_balance::added clock delay stages"
}

# Slew and capacitance on the extracted wires. Sign-off counted 169 pins
# over the slew limit and one over its capacitance limit at ss after this
# stage (run r19), where repair had run only on placement estimates.
# repair_design on global-route estimates visits every net and took about
# 600 nets a minute here, so it works only on the nets found over the
# limits less the flow's margins, with every other net dont_touch for the
# call.
set electrical [vdec_eco::electrical_nets]
set held {}
array set wanted {}
foreach net $electrical {
  set wanted([$net getName]) 1
}
foreach net [vdec_eco::signal_nets] {
  if { ![info exists wanted([$net getName])] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 945 "ECO: [llength $electrical] nets over the slew or capacitance limit less the margins"
if { [llength $electrical] > 0 } {
  repair_design_helper
}
foreach net $held {
  $net setDoNotTouch 0
}

# Setup with the flow's margin, then hold
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold

# Only new and resized cells move in legalization
global_route -start_incremental
set cells_after [vdec_eco::cell_state]
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  incr moving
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
# Where new cells found no room among the locked ones (DPL-0036 on a dense
# trial), the legalizer may move their neighbours too
if { !$locked_fit } {
  utl::warn FLW 943 "ECO: legalization with unchanged cells locked failed ($message); legalizing with all cells free"
  detailed_placement
}
check_placement -verbose

# Wires of nets whose pins changed or moved go, so the router makes them anew
set rerouted 0
foreach net [vdec_eco::signal_nets] {
  set name [$net getName]
  if { [info exists before($name)] && $before($name) eq [vdec_eco::signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 942 "ECO: $moving cells new or changed, $rerouted nets to route again"

# In run r18 the incremental route counted met4's demand again on met5
# (6,447 -> 71,548) and reported an overflow of 65,534 on one edge, where
# the whole route that followed had none; that stopped the global-route
# stage. The router's report stays in the log here, and the detailed router
# judges the wires.
global_route -end_incremental -allow_congestion -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
vdec_eco::extract
vdec_report::write eco extracted
