# Procedures of the routed-database steps: extraction, the nets over the
# electrical limits, load splits, and the legalization and incremental
# route of changed cells. The ECO stage (flow/scripts/eco.tcl) and the
# clock gate copies after the detailed route
# (flow/scripts/post_detail_route.tcl) source it.

source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] design_names.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]
source [file join [file dirname [info script]] route_retry.tcl]

namespace eval vdec_eco {
  # The mend's slew bar at ss (ns)
  variable mend_slew 0.72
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

  # Every signal net's signature, by name
  proc net_signatures {} {
    set found {}
    foreach net [signal_nets] {
      dict set found [$net getName] [signature $net]
    }
    return $found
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
