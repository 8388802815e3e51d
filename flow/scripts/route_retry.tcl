# Detailed route on a routed database, run again after DRT-1231, for the
# routed-database ECO stage (flow/scripts/eco.tcl) and revision B's ECO
# (eco/splice.tcl)
#
# On a routed base the router can stop with DRT-1231 (a pin without an
# access point) on a pin of an unchanged cell: run r23's ECO stage stopped
# twice at u_dequant/u_quant_matrix/words[272]'s RESET_B, and on run r22's
# base the first route of revision B's splice stopped at
# u_regs/in_flight[0]'s RESET_B, with no new cell beside either. The route then runs again, up to three times, with the
# wires of every net of the cells that the log names taken off, so that
# the router lays them anew with the new cells in place. Where the log
# names no cell, the nets of the cells that abut new or moved ones are
# taken off instead. A fourth stop ends the ECO with the router's error.
#
#   vdec_route_retry::run route_args logs cells_before
#     route_args    arguments of detailed_route
#     logs          the files that the router's messages may go to
#     cells_before  dict: cell name -> {master location ...} before the
#                   last placement

namespace eval vdec_route_retry {
  # Pins that the router named in DRT-1231 since the log's offset
  proc access_failures {log offset} {
    set found {}
    if { ![file exists $log] } {
      return {}
    }
    set handle [open $log]
    seek $handle $offset
    foreach line [split [read $handle] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        dict set found $pin 1
      }
    }
    close $handle
    return [dict keys $found]
  }

  # Unchanged cells that abut a new or changed one, found through a grid
  # of 10 um bins on each row
  proc neighbours {cells_before} {
    set bins {}
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / 10000}]} {$x <= [$box xMax] / 10000} {incr x} {
        dict lappend bins "[$box yMin],$x" $inst
      }
      set name [$inst getName]
      if { ![dict exists $cells_before $name]
           || [lrange [dict get $cells_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
        lappend changed $inst
      }
    }
    set found {}
    foreach inst $changed {
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / 10000 - 1}]} {$x <= [$box xMax] / 10000 + 1} {incr x} {
        if { ![dict exists $bins "[$box yMin],$x"] } {
          continue
        }
        foreach other [dict get $bins "[$box yMin],$x"] {
          set near [$other getBBox]
          if { $other ne $inst && [$near xMax] >= [$box xMin] - 1000 && [$near xMin] <= [$box xMax] + 1000 } {
            dict set found $other 1
          }
        }
      }
    }
    return [dict keys $found]
  }

  proc run {route_args logs cells_before} {
    flush stdout
    set tried {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
      set offsets {}
      foreach log $logs {
        lappend offsets [expr {[file exists $log] ? [file size $log] : 0}]
      }
      if { ![catch {detailed_route {*}$route_args} message] } {
        return
      }
      flush stdout
      if { ![string match *DRT-1231* $message] } {
        error $message
      }
      set block [ord::get_db_block]
      set cells {}
      set pins {}
      foreach log $logs offset $offsets {
        lappend pins {*}[access_failures $log $offset]
      }
      foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
        lappend pins $pin
      }
      foreach pin $pins {
        if { [dict exists $tried $pin] } {
          continue
        }
        dict set tried $pin 1
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        if { $inst ne "NULL" } {
          lappend cells $inst
        }
      }
      set named [llength $cells]
      if { $named == 0 } {
        set cells [neighbours $cells_before]
      }
      set nets {}
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
            dict set nets $net 1
          }
        }
      }
      foreach net [dict keys $nets] {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 987 "ECO: detailed route stopped with DRT-1231 ($named cells named in the log); wires of [dict size $nets] nets on [llength $cells] cells taken off, route $attempt of 3 again"
    }
    detailed_route {*}$route_args
  }
}
