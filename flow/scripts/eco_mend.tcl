# Mend on the routed and extracted wires, the ECO stage's last step
# (flow/scripts/eco.tcl)
#
# The stage's repairs estimate the nets that they make or change from the
# global route. In run r22 two of them came out wrong once routed:
# - setup repair put three buffers (rebuffer33801 to 33803) in front of the
#   dequantizer leaf gate _2107_'s enable; its clock-gating checks, +0.15 ns
#   or more on the estimates, read -0.174 ns on the extracted route;
# - fanout15_trunk1_3_net, a 1,000 um net behind a buf_16, went from 0.641
#   to 0.943 ns at its far loads once rerouted, with 0.403 ns at the driver:
#   the wire, not the driver, makes the edge.
# The mend reads the extracted wires, so that only what is still short is
# changed:
# - setup: along the worst path to each endpoint under the margin, the gate
#   with the largest delay goes one drive strength up, one at a time, and a
#   step that does not gain is undone. Resizing keeps every wire, so each
#   step is timed on the extracted parasitics.
# - slew: a net over the bar whose driver is at its largest gets a buffer
#   halfway between the driver and its far loads, which halves the wire
#   that each of them drives. A gated clock net over the bar gets a copy
#   of its clock gate for half of its loads
#   (clone_gate). The copies are made after the detailed route
#   (flow/scripts/post_detail_route.tcl), so that this stage's hold repair
#   times them on their own wires; the mend makes one only for a clock net
#   still over the bar.

namespace eval vdec_mend {
  # Combinational cells whose drive strength the mend may raise
  variable sized {^sky130_fd_sc_hd__([a-z0-9]+)_(\d+)$}
  variable fixed {^(s?e?df|s?e?dl|clk|conb|diode|dly|fill|tap|decap|lpflow|probe)}

  proc larger {master} {
    variable sized
    variable fixed
    if { ![regexp $sized $master -> family size] || [regexp $fixed $family] } {
      return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells */sky130_fd_sc_hd__${family}_*] {
      if { [regexp "^sky130_fd_sc_hd__${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size } {
        if { $best eq "" || $other < $best_size } {
          set best [get_name $cell]
          set best_size $other
        }
      }
    }
    return $best
  }

  # A clock gate whose gated clock net is over the bar: a copy of the
  # gate, of the same size and placed beside it on the same clock, enable and
  # scan enable nets, takes the loads on one side of the gate. Each gate
  # then drives about half of the wire, and no stage comes in front of the
  # loads, so each still sees one gate's delay; a clock buffer for a clock
  # net's far loads made registers 0.5 ns later in run r21. The loads are
  # split at the middle one along the axis over which they spread most,
  # and the copy takes those with the larger coordinate. Returns the
  # number of loads moved, 0 where the net's driver is no such gate.
  variable gate {^sky130_fd_sc_hd__(s?dlclkp)_(\d+)$}
  proc clone_gate {net} {
    variable gate
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { ![regexp $gate [$master getName]] || [$inst isDoNotTouch] } {
      return 0
    }
    set block [ord::get_db_block]
    set base eco_gate_[string map {/ _ \\ {}} [$inst getName]]
    if { [$block findInst $base] ne "NULL" || [$block findNet ${base}_gclk] ne "NULL" } {
      return 0
    }
    # Spread of the loads on each axis
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [vdec_eco::centre_of [list $iterm]] x y
      lappend xs [list $x $iterm]
      lappend ys [list $y $iterm]
    }
    set xs [lsort -integer -index 0 $xs]
    set ys [lsort -integer -index 0 $ys]
    set xspan [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set yspan [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
    set sorted [expr {$xspan >= $yspan ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    set moving [lmap entry [lrange $sorted end-[expr {$half - 1}] end] {lindex $entry 1}]

    set clone [odb::dbInst_create $block $master $base]
    $clone setOrient [$inst getOrient]
    set location [$inst getLocation]
    $clone setLocation [lindex $location 0] [lindex $location 1]
    $clone setPlacementStatus PLACED
    # Every pin but the gated clock, supplies included, on the gate's nets
    set output [[$driver getMTerm] getName]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input eq "NULL" || [[$iterm getMTerm] getName] eq $output } {
        continue
      }
      [$clone findITerm [[$iterm getMTerm] getName]] connect $input
    }
    set gated [odb::dbNet_create $block ${base}_gclk]
    $gated setSigType CLOCK
    [$clone findITerm $output] connect $gated
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $gated
    }
    return [llength $moving]
  }

  proc worst_path {pin scene} {
    return [lindex [find_timing_paths -to $pin -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  }

  # Raises gates on the worst path to the pin until its slack reaches the
  # margin; returns the names of the resized cells
  proc upsize_path {pin margin scene steps} {
    set tried {}
    set resized {}
    for {set step 0} {$step < $steps} {incr step} {
      set path [worst_path $pin $scene]
      if { $path eq "" } {
        break
      }
      set slack [get_property $path slack]
      if { $slack >= $margin } {
        break
      }
      set best ""
      set best_delay 0
      set previous ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if { $previous ne "" && [get_property $point_pin direction] eq "output" } {
          set cell [get_cells -of_objects $point_pin]
          set name [get_full_name $cell]
          set delay [expr {$arrival - $previous}]
          if { $delay > $best_delay && ![dict exists $tried $name] && ![[sta::sta_to_db_inst $cell] isDoNotTouch] && [larger [get_property $cell ref_name]] ne "" } {
            set best $cell
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if { $best eq "" } {
        break
      }
      set name [get_full_name $best]
      dict set tried $name 1
      set old [get_property $best ref_name]
      replace_cell $best [lindex [get_lib_cells */[larger $old]] 0]
      set gained [expr {[get_property [worst_path $pin $scene] slack] - $slack}]
      if { $gained <= 0.001 } {
        replace_cell $best [lindex [get_lib_cells */$old] 0]
      } else {
        dict set resized $name 1
      }
    }
    return [dict keys $resized]
  }

  proc worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if { $pin ne "" } {
        set slew [get_property $pin slew_max]
        if { $slew ne "INF" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set slew [get_property [get_ports [$bterm getName]] slew_max]
      if { $slew ne "INF" && $slew > $worst } {
        set worst $slew
      }
    }
    return $worst
  }

  # An output port's net: a buffer halfway between its driver and the pin
  proc split_port {net master} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set bterm [lindex [$net getBTerms] 0]
    if { $driver eq "" || $bterm eq "" || [llength [$net getITerms]] != 1 } {
      return 0
    }
    lassign [vdec_eco::centre_of [list $driver]] x0 y0
    set box [$bterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $master -buffer_name eco_mend -net_name eco_mend -net [get_nets [$net getName]] -location [list $x $y]
    return 1
  }

  # A buffer for the loads nearer to the far end than to the driver,
  # halfway between the driver and their centre
  proc split_halfway {net master} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set far [vdec_eco::farthest_load $net]
    if { $driver eq "" || $far eq "" } {
      return 0
    }
    set loads [vdec_eco::far_loads $net $far]
    if { [llength $loads] == 0 } {
      return 0
    }
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    lassign [vdec_eco::centre_of [list $driver]] x0 y0
    lassign [vdec_eco::centre_of $loads] x1 y1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $master -buffer_name eco_mend -net_name eco_mend -load_pins $pins -location [list $x $y]
    return [llength $loads]
  }

  # The setup step: every endpoint under the margin; returns the number of
  # cells resized
  proc setup_step {setup_margin scene} {
    set changes 0
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach name $ends {
      set pin [get_pins $name]
      set before [get_property [worst_path $pin $scene] slack]
      set resized [upsize_path $pin $setup_margin $scene 12]
      set after [get_property [worst_path $pin $scene] slack]
      utl::info FLW 980 [format "Mend: setup at %s %.3f -> %.3f ns, %d cells one or more sizes up: %s" $name $before $after [llength $resized] $resized]
      incr changes [llength $resized]
    }
    return $changes
  }

  # Setup, then slew, then setup again: a slew buffer lengthens the paths
  # through its net, and in run r27 one (on the engine's component valid
  # net) took a clock-gating check of the dequantizer from +0.175 to
  # -0.007 ns at sign-off. The second setup step times the new buffers
  # before their nets are routed. Returns the number of cells changed or
  # added.
  proc run {setup_margin slew_limit scene} {
    set changes [setup_step $setup_margin $scene]
    foreach net [vdec_eco::electrical_nets $slew_limit] {
      set name [$net getName]
      set before [worst_slew $net]
      if { [$net getSigType] eq "CLOCK" } {
        set moved [clone_gate $net]
        if { $moved > 0 } {
          utl::info FLW 999 [format "Mend: slew on clock net %s %.3f ns, %d loads on a copy of its gate" $name $before $moved]
          incr changes
        } else {
          utl::warn FLW 981 "Mend: clock net $name over [format %.3f $slew_limit] ns, driven by no clock gate, left to the tree stage"
        }
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        utl::warn FLW 982 "Mend: net $name over the slew bar has no cell driver"
        continue
      }
      set cell [get_cells [string map {\\ {}} [[$driver getInst] getName]]]
      set old [get_property $cell ref_name]
      set bigger [larger $old]
      if { $bigger ne "" } {
        replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
        if { [worst_slew $net] <= $slew_limit } {
          utl::info FLW 983 [format "Mend: slew on %s %.3f -> %.3f ns, driver %s to %s" $name $before [worst_slew $net] $old $bigger]
          incr changes
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$old] 0]
      }
      if { [llength [$net getBTerms]] > 0 } {
        set moved [split_port $net sky130_fd_sc_hd__buf_8]
      } else {
        set moved [split_halfway $net sky130_fd_sc_hd__buf_8]
      }
      utl::info FLW 984 [format "Mend: slew on %s %.3f ns, %d far loads behind a buffer halfway" $name $before $moved]
      incr changes
    }
    incr changes [setup_step $setup_margin $scene]
    return $changes
  }
}
