# Sizing of the ECO's own cells on the extracted route (eco/splice.tcl)
#
# Along each engine's worst loop path, the free cell whose next drive
# strength gains most goes one size up, one step at a time, until the loop
# reaches the margin or no step gains. A step that costs the design's worst
# slack below where it started (or below 0) is not kept. Resizing keeps every
# wire, so each step is timed on the extracted parasitics; the wires of the
# resized cells are routed again afterwards.

namespace eval vdec_eco_sizing {
  variable fixed {^(s?e?df|s?e?dl|clk|conb|diode|dly|fill|tap|decap|lpflow|probe)}

  proc larger {master} {
    variable fixed
    if { ![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_(\d+)$} $master -> family size] || [regexp $fixed $family] } {
      return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells */sky130_fd_sc_hd__${family}_*] {
      if { [regexp "^sky130_fd_sc_hd__${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size
           && ($best eq "" || $other < $best_size) } {
        set best [get_name $cell]
        set best_size $other
      }
    }
    return $best
  }

  proc resize {cell master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }

  proc loop_slack {starts ends} {
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
    if { $path eq "" } {
      return ""
    }
    return [get_property $path slack]
  }

  # Free cells on the worst path, with their next size. The free dict maps
  # a database instance to 1, or to "width" where the size must keep it.
  proc candidates {starts ends free} {
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
    set found {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if { ![dict exists $free $inst] } {
        continue
      }
      set bigger [larger [get_property $cell ref_name]]
      if { $bigger eq "" } {
        continue
      }
      if { [dict get $free $inst] eq "width" && [[[ord::get_db] findMaster $bigger] getWidth] != [[$inst getMaster] getWidth] } {
        continue
      }
      lappend found $cell $bigger
    }
    return $found
  }

  # Returns a list of cell name, old master and new master, one per step
  proc upsize_loop {starts ends free margin steps} {
    set floor [expr {min([sta::worst_slack -max], 0.0)}]
    set changed {}
    for {set step 0} {$step < $steps} {incr step} {
      set slack [loop_slack $starts $ends]
      if { $slack eq "" || $slack >= $margin } {
        break
      }
      set best ""
      set best_slack [expr {$slack + 0.002}]
      foreach {cell bigger} [candidates $starts $ends $free] {
        set old [get_property $cell ref_name]
        resize $cell $bigger
        set trial [loop_slack $starts $ends]
        if { $trial > $best_slack && [sta::worst_slack -max] >= $floor } {
          set best $cell
          set best_old $old
          set best_master $bigger
          set best_slack $trial
        }
        resize $cell $old
      }
      if { $best eq "" } {
        break
      }
      resize $best $best_master
      lappend changed [list [get_full_name $best] $best_old $best_master]
    }
    return $changed
  }
}
