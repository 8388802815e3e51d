# Constraints and supplies of the placed design, for CI
#
# Reads one SDC (VDEC_SDC) on the placed database. The caller fails the run
# on any object that the SDC names and the design lacks (STA-0351, 0363,
# 0366 and the like), so this script only has to read it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VDEC_SDC)

set faults {}

# Every endpoint constrained, every register clocked
set setup_report $::env(REPORTS_DIR)/check_setup_[file rootname [file tail $::env(VDEC_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
if { $findings ne "" } {
  puts $findings
  lappend faults "check_setup reports problems (see [file tail $setup_report])"
}

# Every supply pin on VDD or VSS, and both grids connected
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
      incr floating
      if { $floating <= 20 } {
        puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if { $floating > 0 } {
  lappend faults "$floating supply pins off the grid"
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    lappend faults "$net grid: $message"
  }
}

foreach fault $faults {
  puts "check_flow: FAIL $fault"
}
if { [llength $faults] > 0 } {
  error "check_flow: [llength $faults] faults with [file tail $::env(VDEC_SDC)]"
}
puts "check_flow: [file tail $::env(VDEC_SDC)] constrains every endpoint, and every supply pin is on a connected grid"
