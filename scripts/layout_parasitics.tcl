# Parasitics for the project's own checks, after read_db and the SDC.
# The annotation check uses timer commands alone, so plain sta can use it too.

namespace eval vdec_parasitics {
  # A routed layout is extracted with the platform's rules and the SPEF read
  # at each corner. A database with the global router's guides and no wires
  # gets the router's estimates. A database with neither (a clock tree before
  # routing) gets placement estimates, which leave out the detours that
  # routing adds. Returns a line that says which.
  proc load {spef corners} {
    set routed 0
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getWire] ne "NULL" } {
        set routed 1
        break
      }
      if { !$guided && [llength [$net getGuides]] > 0 } {
        set guided 1
      }
    }
    if { !$routed } {
      source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
      if { $guided } {
        estimate_parasitics -global_routing
        return "NOT ROUTED: global-route estimates from the guides (estimate_parasitics -global_routing)"
      }
      estimate_parasitics -placement
      return "NOT ROUTED: placement estimates (estimate_parasitics -placement)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
      if { $corner eq "" } {
        read_spef $spef
      } else {
        read_spef -corner $corner $spef
      }
    }
    return "extracted from the routed layout (platform RCX rules)"
  }

  # A SPEF read that returns its warnings of cells, pins or nets that the
  # database lacks (STA-16xx ... not found). Their wires go unannotated.
  proc read_checked {spef args} {
    utl::teeStringBegin
    set failed [catch {read_spef {*}$args $spef} message]
    set output [utl::teeStringEnd]
    if { $failed } {
      error $message
    }
    return [regexp -all -inline -line {^.*STA-16\d\d.* not found.*$} $output]
  }

  # A SPEF read for a check: prints each fault with the check's label and
  # returns 0 when a name is not found or a driven wire is left without
  # parasitics, since a slack without those wires is no figure
  proc read_complete {spef label} {
    if { [catch {
      set not_found [read_checked $spef]
      set unannotated [unannotated]
    } message] } {
      puts "FAIL $label: parasitics not read ($message)"
      return 0
    }
    if { [llength $not_found] > 0 } {
      puts "FAIL $label: [llength $not_found] SPEF names not found in the database (STA-16xx), first: [lindex $not_found 0]"
    }
    if { [llength $unannotated] > 0 } {
      puts "FAIL $label: [llength $unannotated] drivers with loads have no parasitics, first: [lrange $unannotated 0 4]"
    }
    return [expr {[llength $not_found] == 0 && [llength $unannotated] == 0}]
  }

  # Drivers that have a load and no parasitics. The clock tree's dummy loads
  # (clkload*) drive nothing and have none, so they are left out.
  proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
      error "no parasitic annotation report"
    }
    set found {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
      set name [string trim $line]
      if { $name eq "" || [string match "Found *" $name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        lappend found $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        lappend found $name
      }
    }
    return $found
  }
}
