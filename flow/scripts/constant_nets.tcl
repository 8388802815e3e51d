# Constant logic to tie cells
#
# Hierarchical synthesis leaves tie cells on module ports that carry
# constants, such as the sign bit of the IDCT multipliers' first weight, and
# the gates behind them stay in the netlist. The timer holds their outputs at
# a logic constant, and repair_design passes over every net whose driver is
# constant, however slow: in run r13 a nor2_1 behind such a tie drove 19
# loads at 2.58 ns at ss. We remove the constant gates and give each pin that
# they fed a tie cell of its own, as the floorplan's repair_tie_fanout does.
#
# Case analysis (test_mode) also makes constants, and those nets switch in
# other modes, so a gate counts only if every constant input it has comes
# from a tie cell. Gates on a port or a dont_touch net stay as they are.

source [file join [file dirname [info script]] design_names.tcl]

namespace eval vdec_constant {
  variable tie_master sky130_fd_sc_hd__conb_1

  proc is_tie {inst} {
    variable tie_master
    return [expr {[get_property $inst ref_name] eq $tie_master}]
  }

  proc driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if { $net in {"" NULL} } { return "" }
    foreach other [get_pins -quiet -of_objects $net] {
      if { [sta::Pin_is_driver $other] } { return $other }
    }
    return ""
  }

  proc loads {net} {
    return [lmap pin [get_pins -quiet -of_objects $net] {expr {[sta::Pin_is_load $pin] ? $pin : [continue]}}]
  }

  proc fixed_net {net} {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net isDoNotTouch] || [llength [$db_net getBTerms]] > 0 } {
      return 1
    }
    foreach iterm [$db_net getITerms] {
      if { [[$iterm getInst] isDoNotTouch] } {
        return 1
      }
    }
    return 0
  }

  # Output pins held constant by tie cells alone: {pin value}
  proc find {} {
    set constant {}
    set work {}
    foreach inst [get_cells *] {
      if { [is_tie $inst] } {
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
          dict set constant [get_full_name $pin] [sta::pin_sim_logic_value $pin]
          lappend work $pin
        }
      }
    }
    while { [llength $work] > 0 } {
      set work [lassign $work pin]
      set net [get_nets -quiet -of_objects $pin]
      if { $net in {"" NULL} } { continue }
      foreach load [loads $net] {
        set inst [get_cells -of_objects $load]
        if { [is_tie $inst] || [[sta::sta_to_db_inst $inst] isDoNotTouch] } { continue }
        set outputs [get_pins -of_objects $inst -filter "direction==output"]
        if { [llength $outputs] != 1 } { continue }
        set output [lindex $outputs 0]
        set value [sta::pin_sim_logic_value $output]
        if { $value eq "X" || [dict exists $constant [get_full_name $output]] } { continue }
        set output_net [get_nets -quiet -of_objects $output]
        if { $output_net in {"" NULL} || [fixed_net $output_net] } { continue }
        set tied 1
        foreach input [get_pins -of_objects $inst -filter "direction==input"] {
          if { [sta::pin_sim_logic_value $input] eq "X" } { continue }
          set source [driver $input]
          if { $source eq "" || ![dict exists $constant [get_full_name $source]] } {
            set tied 0
            break
          }
        }
        if { $tied } {
          dict set constant [get_full_name $output] $value
          lappend work $output
        }
      }
    }
    return $constant
  }

  proc tie_off {} {
    variable tie_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tie_master]
    set constant [find]

    # Gates to remove and the pins beyond them
    set gates {}
    dict for {name value} $constant {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      if { ![is_tie $inst] } {
        dict set gates [get_full_name $inst] $pin
      }
    }
    set boundary {}
    dict for {name pin} $gates {
      set value [dict get $constant [get_full_name $pin]]
      foreach load [loads [get_nets -of_objects $pin]] {
        if { ![dict exists $gates [get_full_name [get_cells -of_objects $load]]] } {
          lappend boundary [list [sta::sta_to_db_pin $load] $value]
        }
      }
    }

    # A tie cell at every pin beyond
    foreach entry $boundary {
      lassign $entry iterm value
      set name [::vdec_names::unused_name constant_tie]
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
      $iterm disconnect
      $iterm connect $net
      $tie setLocation {*}[[$iterm getInst] getLocation]
      $tie setPlacementStatus PLACED
    }

    # The constant gates, then the tie cells and nets that fed only them
    set inputs {}
    dict for {name pin} $gates {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$iterm isInputSignal] } {
          dict set inputs [$net getName] $net
        }
      }
      set output [[sta::sta_to_db_pin $pin] getNet]
      odb::dbInst_destroy $inst
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    set ties 0
    dict for {name net} $inputs {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set iterms [$net getITerms]
      if { [llength $iterms] == 0 } {
        odb::dbNet_destroy $net
        continue
      }
      set tie [[lindex $iterms 0] getInst]
      if { [llength $iterms] > 1 || [$tie getMaster] ne $master || [$tie isDoNotTouch] } {
        continue
      }
      set used 0
      foreach iterm [$tie getITerms] {
        set other [$iterm getNet]
        if { $other ne "NULL" && $other ne $net && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr ties
      }
    }
    global_connect
    utl::info FLW 954 "Constant logic: [dict size $gates] gates removed, [llength $boundary] tie cells added, $ties tie cells left without loads removed."
  }
}

vdec_constant::tie_off
