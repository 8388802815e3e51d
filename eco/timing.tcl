# Setup at ss with OCV around each engine's adaptation loop, before or after the ECO
#
#   VDEC_ODB=... VDEC_VIEWS=... [VDEC_SPEF=...] openroad -no_splash -exit eco/timing.tcl
#
# Without a SPEF the wires are estimated from placement. Paths start at the
# loop registers, at the phase and dc_count registers and at the held level
# rule, and end at the loop registers.

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {VDEC_ODB VDEC_VIEWS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL loop timing: $name is not set or names no file"
    exit 1
  }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VDEC_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(VDEC_ODB)
set ::clock_tree_built 1
source $root/flow/constraints/vdec_func.sdc
source $root/flow/scripts/design_names.tcl
if { [info exists ::env(VDEC_SPEF)] && $::env(VDEC_SPEF) ne "" } {
  if { ![file exists $::env(VDEC_SPEF)] } {
    puts "FAIL loop timing: no SPEF at $::env(VDEC_SPEF)"
    exit 1
  }
  source $root/scripts/layout_parasitics.tcl
  if { ![vdec_parasitics::read_complete $::env(VDEC_SPEF) "loop timing"] } {
    exit 1
  }
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

set worst ""
foreach engine [lsort -dictionary [::vdec_names::engines]] {
  if { [regexp {^(clkbuf|delaybuf|clkload|clock_delay)_} $engine] } {
    continue
  }
  set quoted [::vdec_names::quote $engine]
  set ends {}
  set starts {}
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [regexp [::vdec_names::loop_pattern $engine] $name] } {
      lappend ends $cell
      lappend starts $cell
    } elseif { [regexp "^$quoted/(phase|dc_count|level_rule_held)\[^/\]*\$" $name] } {
      lappend starts $cell
    }
  }
  if { [llength $ends] == 0 } {
    puts "FAIL loop timing: no loop registers in $engine"
    exit 1
  }
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
  if { $path eq "" } {
    puts "FAIL loop timing: no timed path through the loop of $engine"
    exit 1
  }
  set slack [get_property $path slack]
  puts [format "%s: loop slack %.3f ns (%s), from %s to %s" $engine $slack $wires \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
report_worst_slack -max -digits 3
report_tns -digits 3
if { $worst < 0 } {
  puts [format "FAIL loop timing: worst loop slack %.3f ns" $worst]
  exit 1
}
puts [format "PASS loop timing: worst loop slack %.3f ns" $worst]
