# Buffers at macro outputs
#
# The SRAM outputs carry a Liberty limit of 27.56 fF, and routed loads run
# well above placement's estimates (run r13: the transpose macro's dout1[22]
# at 20.2 fF placed, 29.2 fF at sign-off). After placement we put a buffer
# beside every macro output pin whose load exceeds a fraction of the pin's
# limit, so that the pin drives only the buffer over a few microns of wire.
# The buffer goes just outside the macro edge that carries the pin; detailed
# placement then legalizes it, and repair sizes it with the rest.
#

source [file join [file dirname [info script]] design_names.tcl]

namespace eval vdec_pin_buffers {
  variable gap_microns 1.0

  # Worst load and limit over the corners, from the timer and Liberty
  proc load_and_limit {net} {
    sta::redirect_string_begin
    catch {report_check_types -max_capacitance -net $net -verbose -digits 6} message
    set text [sta::redirect_string_end]
    if { ![regexp {max capacitance\s+([-\d.e]+)\s+capacitance\s+([-\d.e]+)} $text -> limit load] } {
      return {}
    }
    return [list $load $limit]
  }

  # Lower-left corner for a cell of the given size outside the macro edge nearest the pin
  proc outside {macro_box pin_box width height} {
    variable gap_microns
    set gap [expr {round($gap_microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [list [expr {$y - [$macro_box yMin]}] [expr {$x - $width / 2}] [expr {[$macro_box yMin] - $gap - $height}]] \
      [list [expr {[$macro_box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$macro_box yMax] + $gap}]] \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] [expr {$y - $height / 2}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
  }

  proc insert {fraction {buffer sky130_fd_sc_hd__buf_4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set macros {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        dict set macros [[$inst getMaster] getName] 1
      }
    }

    set buffered {}
    foreach name [dict keys $macros] {
      foreach inst [get_cells -filter "ref_name==$name" *] {
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
          set net [get_nets -quiet -of_objects $pin]
          if { $net in {"" NULL} } { continue }
          set iterm [sta::sta_to_db_pin $pin]
          set db_net [$iterm getNet]
          if { [$db_net isDoNotTouch] || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2 } {
            continue
          }
          set check [load_and_limit $net]
          if { $check eq "" } { continue }
          lassign $check load limit
          if { $load <= $fraction * $limit } { continue }

          # The macro pin moves to a short net of its own
          set buffer_name [::vdec_names::unused_name pin_buffer]
          set cell [odb::dbInst_create $block $master $buffer_name]
          set short [odb::dbNet_create $block ${buffer_name}_pin]
          $iterm disconnect
          $iterm connect $short
          [$cell findITerm A] connect $short
          [$cell findITerm X] connect $db_net
          set location [outside [[$iterm getInst] getBBox] [$iterm getBBox] [$master getWidth] [$master getHeight]]
          $cell setLocation {*}$location
          $cell setPlacementStatus PLACED
          lappend buffered [list [get_full_name $pin] $load $limit $buffer_name]
        }
      }
    }
    global_connect
    foreach entry $buffered {
      lassign $entry pin load limit buffer_name
      utl::info FLW 955 [format "Pin buffer %s at %s, load %.2f fF of %.2f fF" $buffer_name $pin [expr {$load * 1e3}] [expr {$limit * 1e3}]]
    }
    utl::info FLW 956 "Pin buffers: [llength $buffered] macro outputs over [expr {round($fraction * 100)}]% of their capacitance limit."
    return $buffered
  }
}
