# Arrival spread of clk at every register and SRAM clock pin, at the slow and fast corners
#
#   VDEC_ODB=build/flow/results/sky130hd/vdec/base/6_final.odb openroad -no_splash -exit scripts/clock_skew.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set odb [expr {[info exists ::env(VDEC_ODB)] ? $::env(VDEC_ODB) : "build/flow/results/sky130hd/vdec/base/6_final.odb"}]
set views [expr {[info exists ::env(VDEC_VIEWS)] ? $::env(VDEC_VIEWS) : "build/flow/views"}]
set reports [expr {[info exists ::env(VDEC_SKEW_REPORTS)] ? $::env(VDEC_SKEW_REPORTS) : "build/clock_skew"}]
set limit_ns [expr {[info exists ::env(VDEC_SKEW_LIMIT_NS)] ? $::env(VDEC_SKEW_LIMIT_NS) : 0.7}]

proc fail {message} {
  puts "clock skew: FAIL: $message"
  exit 1
}

puts "clock skew: database $odb, limit $limit_ns ns"
if { ![file exists $odb] } {
  fail "no database at $odb"
}
file mkdir $reports

# Libraries by corner
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {slow fast}
set libraries [dict create \
  slow [list $cells/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  fast [list $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
foreach macro $macros {
  dict lappend libraries slow $views/${macro}_TT_1p8V_25C.lib
  dict lappend libraries fast $views/${macro}_TT_1p8V_25C_fast.lib
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    if { ![file exists $lib] } {
      fail "no Liberty at $lib"
    }
    read_liberty -corner $corner $lib
  }
}
read_db $odb

set ::clock_tree_built 1
source flow/constraints/vdec_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
set block [ord::get_db_block]
source scripts/layout_parasitics.tcl
set parasitics [vdec_parasitics::load $reports/vdec.spef $corners]
puts "clock skew: parasitics $parasitics"
set unannotated [vdec_parasitics::unannotated]
if { [llength $unannotated] > 0 } {
  puts "clock skew: no parasitics at [lrange $unannotated 0 9]"
  fail "[llength $unannotated] drivers with loads have no parasitics"
}

# Sinks
# Register clock pins without the clock gates, whose latches are no sinks
# of the tree. The SRAM clock pins (clk0, clk1) belong to clk.
set macro_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [regexp {^clk\d$} [get_property $pin lib_pin_name]] } {
        dict set macro_pins [get_full_name $pin] $pin
      }
    }
  }
}
set macro_pins [dict values $macro_pins]
if { $macro_count == 0 || [llength $macro_pins] != 2 * $macro_count } {
  fail "found [llength $macro_pins] SRAM clock pins on $macro_count macros, expected two on each"
}

# The timer counts the SRAM clock pins among the registers too, so the
# sinks are kept by name.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict set found [get_full_name $pin] $pin
    }
  }
  if { $clock eq "clk" } {
    foreach pin $::macro_pins {
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# Latency of the clock's rising edge at a rising pin, by corner: the midpoint
# of the early and late arrival, where the SDC's derates cancel.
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

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Arrivals and spread
sta::worst_slack_cmd max
set verdict PASS
set lines {}
foreach clock {clk reg_clk} {
  set pins [sinks $clock]
  if { [llength $pins] == 0 } {
    fail "no clock pins found for $clock"
  }
  set sram 0
  set missing {}
  set table [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [lsearch -exact $macro_pins $pin] >= 0 } {
      incr sram
    }
    set found [arrivals $clock $pin]
    foreach corner $corners {
      if { ![dict exists $found $corner] } {
        lappend missing "$name ($corner)"
        continue
      }
      dict lappend table $corner [list [dict get $found $corner] $name]
    }
  }
  if { [llength $missing] > 0 } {
    foreach item [lrange $missing 0 9] {
      puts "clock skew: no arrival of $clock at $item"
    }
    fail "[llength $missing] pin and corner pairs have no arrival of $clock"
  }

  foreach corner $corners {
    set sorted [lsort -real -index 0 [dict get $table $corner]]
    set values {}
    foreach entry $sorted {
      lappend values [lindex $entry 0]
    }
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set spread [expr {$latest - $earliest}]

    set file [open $reports/arrivals_${clock}_${corner}.txt w]
    puts $file "# Generated by scripts/clock_skew.tcl from $odb: arrival of $clock in ns, corner $corner, parasitics $parasitics"
    foreach entry $sorted {
      puts $file [format "%.4f %s" {*}$entry]
    }
    close $file

    set line [format "%-7s %-4s %6d pins (%d SRAM), min %.3f ns, max %.3f ns, mean %.3f ns, spread %.3f ns" \
      $clock $corner [llength $values] $sram $earliest $latest [mean $values] $spread]
    if { $clock eq "clk" } {
      if { $spread > $limit_ns } {
        set verdict FAIL
        append line " > $limit_ns"
      } else {
        append line " <= $limit_ns"
      }
    } else {
      append line " (information)"
    }
    lappend lines $line
    puts "clock skew: $line"
    puts "  earliest:"
    foreach entry [lrange $sorted 0 4] {
      puts [format "    %.3f %s" {*}$entry]
    }
    puts "  latest:"
    foreach entry [lrange $sorted end-4 end] {
      puts [format "    %.3f %s" {*}$entry]
    }
  }
}

set file [open $reports/summary.txt w]
puts $file "# Generated by scripts/clock_skew.tcl from $odb, parasitics $parasitics"
foreach line $lines {
  puts $file $line
}
close $file

if { $verdict ne "PASS" } {
  fail "the arrival spread of clk exceeds $limit_ns ns (database $odb, parasitics $parasitics)"
}
puts "clock skew: PASS: the arrival spread of clk is within $limit_ns ns at every corner (parasitics $parasitics)"
