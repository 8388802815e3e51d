# Clock arrivals at a clock's sinks, shared by the own clock spread check
# (scripts/clock_skew.tcl) and the routed-database ECO stage's clock trim
# (flow/scripts/clock_trim.tcl), so that both measure the same figure.

namespace eval vdec_arrivals {
  # The SRAM clock pins (clk0, clk1), two on each macro
  proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
          if { [regexp {^clk\d$} [get_property $pin lib_pin_name]] } {
            dict set found [get_full_name $pin] $pin
          }
        }
      }
    }
    return [dict values $found]
  }

  # Register clock pins without the clock gates, whose latches are no sinks
  # of the tree, and for clk the SRAM clock pins. The timer counts the SRAM
  # clock pins among the registers too, so the sinks are kept by name.
  proc sinks {clock macro_pins} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if { ![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]] } {
        dict set found [get_full_name $pin] $pin
      }
    }
    if { $clock eq "clk" } {
      foreach pin $macro_pins {
        dict set found [get_full_name $pin] $pin
      }
    }
    return [dict values $found]
  }

  # Latency of the clock's rising edge at a rising pin, by corner: the
  # midpoint of the early and late arrival, where the SDC's derates cancel.
  proc arrivals {clock pin} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {(\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock } {
          continue
        }
        dict lappend bounds $corner [$path arrival]
      }
      $paths finish
    }
    set result {}
    dict for {corner values} $bounds {
      set early [tcl::mathfunc::min {*}$values]
      set late [tcl::mathfunc::max {*}$values]
      dict set result $corner [expr {($early + $late) / 2 * 1e9}]
    }
    return $result
  }
}
