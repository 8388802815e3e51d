# Clock trim on the routed tree, in the ECO stage (flow/scripts/eco.tcl)
#
# On run r22's routed database the own clock spread check read 0.903 ns
# at ss against 0.7, while a window of 0.7 ns held 15,343 of the 15,363
# sinks. The rest sit behind leaf drivers that each drive their own small
# cluster: the transpose macro's clk0, IDCT and dequantizer leaves at the
# early end, dispatcher leaves and a delay stage at the late end. The trim
# measures the arrivals as the check does (flow/scripts/clock_arrivals.tcl)
# on the extracted wires and finds the window of the given width that holds
# the most sinks. A late cluster's driver goes one size up. An early
# cluster gets a delay cell in front of its driver, chosen by timing each
# candidate in place, so the cluster's own edge is unchanged. Resizing
# keeps the wires' parasitics, and the stage's legalization and reroute
# then take the changed cells as new.

source [file join [file dirname [info script]] clock_arrivals.tcl]

namespace eval vdec_trim {
  # Cells the trim may resize: clock buffers, clock gates and the delay
  # stages that the tree stage puts in
  variable clock_masters {^sky130_fd_sc_hd__(clkbuf|sdlclkp|dlclkp|clkdlybuf4s\d+|buf)_(\d+)$}

  # The master one drive strength up (step 1) or down (step -1) in the
  # same family, or "" where there is none
  proc neighbour_size {master step} {
    variable clock_masters
    if { ![regexp $clock_masters $master -> family size] } {
      return ""
    }
    set sizes {}
    foreach cell [get_lib_cells */sky130_fd_sc_hd__${family}_*] {
      set name [get_name $cell]
      if { [regexp "^sky130_fd_sc_hd__${family}_(\\d+)\$" $name -> other] } {
        dict set sizes $other $name
      }
    }
    set ordered [lsort -integer [dict keys $sizes]]
    set index [expr {[lsearch -exact $ordered $size] + $step}]
    if { $index < 0 || $index >= [llength $ordered] } {
      return ""
    }
    return [dict get $sizes [lindex $ordered $index]]
  }

  proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    return [get_cells -of_objects $driver]
  }

  proc resize {cell step} {
    set master [get_property $cell ref_name]
    set other [neighbour_size $master $step]
    if { $other eq "" } {
      return ""
    }
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
    return $master
  }

  # Sinks by their driving cell, with each sink's arrival at the corner
  proc measure {clock corner sinks} {
    # The arrivals are read as the own check reads them, after a search
    sta::worst_slack_cmd max
    set groups {}
    foreach pin $sinks {
      set found [vdec_arrivals::arrivals $clock $pin]
      if { ![dict exists $found $corner] } {
        continue
      }
      set driver [driver_of $pin]
      if { $driver eq "" } {
        continue
      }
      dict lappend groups [get_full_name $driver] [list [dict get $found $corner] $pin]
    }
    return $groups
  }

  # The window of the given width that holds the most arrivals
  proc window {values width} {
    set values [lsort -real $values]
    set count [llength $values]
    set best 0
    set low [lindex $values 0]
    set last 0
    for {set first 0} {$first < $count} {incr first} {
      while { $last < $count && [lindex $values $last] <= [lindex $values $first] + $width } {
        incr last
      }
      if { $last - $first > $best } {
        set best [expr {$last - $first}]
        set low [lindex $values $first]
      }
    }
    return [list $low [expr {$low + $width}] $best]
  }

  # Earliest and latest arrival of a cluster's sinks
  proc range {clock corner pins} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
      set found [vdec_arrivals::arrivals $clock $pin]
      if { [dict exists $found $corner] } {
        lappend values [dict get $found $corner]
      }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # A delay cell in front of an early cluster's driver. Of the cells
  # tried, the one that brings the cluster's earliest sink closest above
  # the window's low edge, without taking its latest over the high edge,
  # stays; where none reaches the edge, the slowest that fits.
  variable delay_masters {clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}

  proc delay_cluster {clock corner cell pins low high} {
    variable delay_masters
    set input ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] in {A CLK} } {
        set input $pin
      }
    }
    if { $input eq "" } {
      utl::info FLW 976 "Clock trim: [get_full_name $cell] has no clock input"
      return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set before [[sta::sta_to_db_net [get_nets -of_objects $input]] getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $delay_masters 0] -buffer_name clock_trim -net_name clock_trim -load_pins $input -location [list $x $y]
    set net [sta::sta_to_db_net [get_nets -of_objects $input]]
    $net setSigType CLOCK
    set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set chosen ""
    set fallback ""
    foreach master $delay_masters {
      replace_cell $delay [lindex [get_lib_cells */sky130_fd_sc_hd__$master] 0]
      lassign [range $clock $corner $pins] earliest latest
      if { $latest > $high } {
        break
      }
      set fallback $master
      if { $earliest >= $low } {
        set chosen $master
        break
      }
    }
    if { $chosen eq "" } {
      set chosen $fallback
    }
    if { $chosen eq "" } {
      set chosen [lindex $delay_masters 0]
    }
    replace_cell $delay [lindex [get_lib_cells */sky130_fd_sc_hd__$chosen] 0]
    lassign [range $clock $corner $pins] earliest latest
    utl::info FLW 975 [format "Clock trim: %s behind %s (%s), sinks %.3f to %.3f ns" [get_full_name $cell] [get_full_name $delay] $chosen $earliest $latest]
    return [get_full_name $delay]
  }

  # Returns the names of the resized and added cells
  proc run {clock corner width passes most_delays} {
    set sinks [vdec_arrivals::sinks $clock [vdec_arrivals::macro_clock_pins]]
    set changed {}
    set delayed {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set groups [measure $clock $corner $sinks]
      set values {}
      dict for {driver entries} $groups {
        foreach entry $entries {
          lappend values [lindex $entry 0]
        }
      }
      set values [lsort -real $values]
      lassign [window $values $width] low high held
      set spread [expr {[lindex $values end] - [lindex $values 0]}]
      utl::info FLW 970 [format "Clock trim pass %d: %s at %s, %d sinks, spread %.3f ns, window %.3f to %.3f ns holds %d" \
        $pass $clock $corner [llength $values] $spread $low $high $held]
      if { $held == [llength $values] } {
        break
      }

      # Late clusters first: their drivers one size up
      set steps 0
      dict for {driver entries} $groups {
        set arrivals [lmap entry $entries {lindex $entry 0}]
        if { [tcl::mathfunc::max {*}$arrivals] > $high && [tcl::mathfunc::min {*}$arrivals] >= $low } {
          if { [resize [get_cells $driver] 1] eq "" } {
            utl::info FLW 973 "Clock trim: $driver is late and at its largest size"
            continue
          }
          dict set changed $driver 1
          incr steps
        }
      }

      # Early clusters get a delay cell each, up to the window's low edge
      set early {}
      dict for {driver entries} $groups {
        set arrivals [lmap entry $entries {lindex $entry 0}]
        if { [tcl::mathfunc::min {*}$arrivals] < $low && [tcl::mathfunc::max {*}$arrivals] <= $high && ![dict exists $delayed $driver] } {
          dict set early $driver [lmap entry $entries {lindex $entry 1}]
        }
      }
      if { [dict size $early] > $most_delays } {
        utl::warn FLW 977 "Clock trim: [dict size $early] early clusters, more than $most_delays; none delayed"
        set early {}
      }
      dict for {driver pins} $early {
        set delay [delay_cluster $clock $corner [get_cells $driver] $pins $low $high]
        dict set delayed $driver 1
        if { $delay ne "" } {
          dict set changed $delay 1
        }
        incr steps
      }
      if { $steps == 0 } {
        break
      }
    }
    utl::info FLW 974 "Clock trim: [dict size $changed] clock cells resized or added"
    return [dict keys $changed]
  }
}
