# Detailed route on a routed database, with a probe ahead of it and a
# retry after DRT-1231, for the routed-database ECO stage
# (flow/scripts/eco.tcl) and revision B's ECO (eco/splice.tcl)
#
# On a routed base the router can stop with DRT-1231 (a pin without an
# access point) on a pin of an unchanged cell: run r23's ECO stage stopped
# twice at u_dequant/u_quant_matrix/words[272]'s RESET_B, run r24's at
# words[165]'s RESET_B, and on run r22's base the first route of revision
# B's splice stopped at u_regs/in_flight[0]'s RESET_B, with no new cell
# beside any of them. On run r24's routed database the plain
# detailed_route, with nothing changed at all, stops at the same pin,
# where the route that made the database had routed it: that net's met1
# wire runs along the pin's own met1 bar and meets the pin at no access
# point of the router's pin access on the routed database. With the wires
# of that cell's nets taken off, the same route in a new session passes
# the pin and ends its first iteration with 57 violations
# (runs/r24_closure.rst).
#
# The probe: the database is written and a detailed route of one
# iteration, with the same arguments and thread count, runs on it in an
# openroad session of its own. For each pin that the probe names in
# DRT-1231, the wires of every net of that pin's cell are taken off, and
# the probe runs again, up to four times, until it names none. The route
# itself then runs in this session. The cells that a probe named have
# their wires taken off ahead of each later route in the session too. A
# route run again in the session of a stopped one (the retry below)
# started from 26,965 violations in run r24 and stalled, so the probe
# keeps the stop out of this session.
#
# The retry, where the route still stops with DRT-1231: the route runs
# again, up to three times, with the wires of every net of the cells that
# the log names taken off. Where the log names no cell, the nets of the
# cells that abut new or moved ones are taken off instead. A fourth stop
# ends the ECO with the router's error.
#
#   vdec_route_retry::run route_args logs cells_before workdir
#     route_args    arguments of detailed_route
#     logs          the files that the router's messages may go to
#     cells_before  dict: cell name -> {master location ...} before the
#                   last placement
#     workdir       folder for the probe's database and log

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

  # Wires of every net of the given cells taken off; returns the number
  # of nets
  proc unroute_insts {insts} {
    set nets {}
    foreach inst $insts {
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
    return [dict size $nets]
  }

  # The cell of a pin that the router named, or NULL
  proc pin_inst {pin} {
    return [[ord::get_db_block] findInst [join [lrange [split $pin /] 0 end-1] /]]
  }

  # One iteration of the route on a copy of the database, in a session of
  # its own; returns the pins that it named in DRT-1231. Any other end of
  # the probe than a whole iteration or DRT-1231 stops the ECO.
  proc probe {route_args workdir attempt} {
    set odb [file join $workdir route_probe.odb]
    set log [file join $workdir route_probe_$attempt.log]
    set script [file join $workdir route_probe.tcl]
    write_db $odb
    set args {}
    foreach {name value} [dict remove [list {*}$route_args] -droute_end_iter -output_drc -verbose] {
      lappend args $name $value
    }
    lappend args -droute_end_iter 1 -verbose 1 -output_drc [file join $workdir route_probe_drc.rpt]
    set handle [open $script w]
    puts $handle "read_db [list $odb]"
    puts $handle "detailed_route $args"
    puts $handle "puts \"VDEC PROBE ROUTED\""
    close $handle
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
    catch {exec $exe -no_splash -exit -threads [thread_count] $script >& $log}
    file delete $odb
    set pins [access_failures $log 0]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if { [llength $pins] == 0 && ![string match "*VDEC PROBE ROUTED*" $text] } {
      utl::error FLW 989 "ECO: the route probe ended without a whole iteration and without DRT-1231; see $log"
    }
    return $pins
  }

  # Pins that a probe named earlier in this session. The router lays such
  # a pin's net the same way again, and run r25's probe ahead of the first
  # antenna round's route named words[165]'s RESET_B once more after the
  # stage's own route had routed its nets anew, so their cells' wires are
  # taken off ahead of every later probe.
  variable named {}

  proc run {route_args logs cells_before workdir} {
    variable named
    flush stdout
    set tried {}
    if { [llength $named] > 0 } {
      set insts {}
      foreach pin $named {
        set inst [pin_inst $pin]
        if { $inst ne "NULL" } {
          lappend insts $inst
        }
      }
      utl::info FLW 994 "ECO: wires of [unroute_insts $insts] nets taken off at [llength $insts] cells that an earlier route probe named"
    }
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      set pins [probe $route_args $workdir $attempt]
      if { [llength $pins] == 0 } {
        utl::info FLW 990 "ECO: route probe $attempt named no pin without an access point"
        break
      }
      set fresh {}
      foreach pin $pins {
        if { ![dict exists $tried $pin] } {
          lappend fresh $pin
        }
        dict set tried $pin 1
      }
      if { [llength $fresh] == 0 } {
        utl::error FLW 991 "ECO: route probe $attempt named again pins whose cells' wires were taken off: [join $pins {, }]"
      }
      set insts {}
      foreach pin $fresh {
        set inst [pin_inst $pin]
        if { $inst eq "NULL" } {
          utl::error FLW 988 "ECO: the route probe named pin $pin, whose cell is not in the database"
        }
        lappend insts $inst
      }
      set nets [unroute_insts $insts]
      lappend named {*}$fresh
      utl::warn FLW 992 "ECO: route probe $attempt stopped with DRT-1231 at [join $fresh {, }]; wires of $nets nets of those cells taken off"
      if { $attempt == 4 } {
        utl::error FLW 993 "ECO: route probe still named pins without an access point after four attempts"
      }
    }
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
        set inst [pin_inst $pin]
        if { $inst ne "NULL" } {
          lappend cells $inst
        }
      }
      set named [llength $cells]
      if { $named == 0 } {
        set cells [neighbours $cells_before]
      }
      set nets [unroute_insts $cells]
      utl::warn FLW 987 "ECO: detailed route stopped with DRT-1231 ($named cells named in the log); wires of $nets nets on [llength $cells] cells taken off, route $attempt of 3 again"
    }
    detailed_route {*}$route_args
  }
}
