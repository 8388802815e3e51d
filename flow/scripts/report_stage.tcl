# Timing of a stage at both corners, the clock tree, and the adaptation loops

source [file join [file dirname [info script]] design_names.tcl]

# From global route on, the stage reads the SDC that the flow wrote, which
# no longer sources the clock arrival procedures
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

namespace eval vdec_report {
  proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
  }

  # Worst slack and the sum of negative slacks at one corner
  proc slacks {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    return [list [format %.3f $worst] [format %.3f $total] [llength $paths]]
  }

  proc write {stage parasitics} {
    set report $::env(REPORTS_DIR)/vdec_${stage}_timing.rpt
    set summary $::env(REPORTS_DIR)/vdec_${stage}_summary.txt
    set lines {}

    foreach scene {slow fast} {
      lassign [slacks $scene max] worst total count
      lappend lines "Setup at $scene ($parasitics): worst $worst ns, total $total ns over $count endpoints"
      lassign [slacks $scene min] worst total count
      lappend lines "Hold at $scene ($parasitics): worst $worst ns, total $total ns over $count endpoints"
    }

    # Insertion delay and spread of the registers' clock arrivals. The
    # arrivals are those that the SDC's port budgets are counted from.
    dict for {clock pins} [::clock_arrival::latencies] {
      foreach scene {slow fast} {
        set arrivals {}
        dict for {pin corners} $pins {
          lappend arrivals [dict get $corners $scene]
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
        lappend lines "Clock $clock at $scene: [llength $arrivals] registers, arrival [ns $low] to [ns $high] ns (spread [ns [expr {$high - $low}]]), mean [ns $mean] ns"
      }
    }

    # The arrivals above take an SRAM's launch edge (falling). Its inputs
    # are sampled on the rising edge, which the balancing aligns with the
    # registers; both edges are shown for the SRAM clock pins.
    foreach scene {slow fast} {
      set rising {}
      set falling {}
      foreach pin [get_pins -hierarchical */clk*] {
        if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set found [::clock_arrival::at_vertex $vertex $edge 1]
          if { [dict exists $found clk $scene] } {
            lappend [expr {$edge eq "rise" ? "rising" : "falling"}] [dict get $found clk $scene]
          }
        }
      }
      if { [llength $rising] == 0 } {
        error "report: no SRAM clock pin has a rising arrival of clk"
      }
      lappend lines "SRAM clock pins at $scene: [llength $rising] rising [ns [tcl::mathfunc::min {*}$rising]] to [ns [tcl::mathfunc::max {*}$rising]] ns, falling (less half a period) [ns [tcl::mathfunc::min {*}$falling]] to [ns [tcl::mathfunc::max {*}$falling]] ns"
    }

    # Edges at the clock nets' loads, antenna diodes included
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if { $pin eq "" } {
          continue
        }
        set slew [get_property $pin slew_max]
        if { $slew eq "" } {
          continue
        }
        if { $slew > 0.75 } {
          incr over
        }
        if { $slew > $worst } {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    lappend lines "Clock net slew: worst [format %.3f $worst] ns at $worst_pin, $over load pins over 0.75 ns"

    # Tree buffers are named after their nets, which can look like an engine path
    foreach engine [lsort -dictionary [::vdec_names::engines]] {
      if { [regexp {^(clkbuf|delaybuf|clkload)_} $engine] } {
        continue
      }
      set pattern [::vdec_names::loop_pattern $engine]
      set loop [lmap cell [get_cells *] {expr {[regexp $pattern [[sta::sta_to_db_inst $cell] getName]] ? $cell : [continue]}}]
      if { [llength $loop] == 0 } {
        error "report: no loop registers in $engine"
      }
      set path [lindex [find_timing_paths -from $loop -to $loop -path_delay max -scenes slow] 0]
      if { $path eq "" } {
        error "report: no timed path through the loop of $engine"
      }
      lappend lines "Adaptation loop of $engine at slow: slack [format %.3f [get_property $path slack]] ns"
    }

    report_clock_skew -setup -scenes slow > $report
    report_clock_skew -hold -scenes fast >> $report
    report_clock_latency -scenes slow >> $report
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report

    set file [open $summary w]
    foreach line $lines {
      puts $line
      puts $file $line
    }
    close $file
    report_design_area
  }
}
