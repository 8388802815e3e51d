# Placed timing at the slow corner, with the engines' adaptation loops on their own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] design_names.tcl]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/vdec_place_timing.rpt
set summary $::env(REPORTS_DIR)/vdec_place_summary.txt

# Cells of the design by their database names
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if { [regexp $pattern [[sta::sta_to_db_inst $cell] getName]] } {
      lappend found $cell
    }
  }
  return $found
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report

set lines {}
lappend lines "Worst setup slack (slow corner): [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
lappend lines "Total negative setup slack: [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
lappend lines "Worst hold slack, before the clock tree (fast corner): [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

foreach engine [lsort -dictionary [::vdec_names::engines]] {
  set loop [cells_matching [::vdec_names::loop_pattern $engine]]
  if { [llength $loop] == 0 } {
    error "report: no loop registers in $engine"
  }
  set path [lindex [find_timing_paths -from $loop -to $loop -path_delay max -scenes slow] 0]
  if { $path eq "" } {
    error "report: no timed path through the loop of $engine"
  }
  lappend lines "Adaptation loop of $engine: slack [format %.3f [get_property $path slack]] ns, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  set file [open $report a]
  puts $file "\nAdaptation loop of $engine"
  close $file
  report_checks -from $loop -to $loop -path_delay max -scenes slow >> $report
}

set file [open $summary w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
report_design_area
