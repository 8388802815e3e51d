# Slack of each engine's adaptation loop on the routed database, at ss with OCV
#
#   VDEC_ODB=build/flow/results/sky130hd/vdec/base/6_final.odb \
#   VDEC_SPEF=build/flow/results/sky130hd/vdec/base/6_final.spef \
#   VDEC_VIEWS=build/flow/views openroad -no_splash -exit scripts/loop_reserve.tcl
#
# The loop must keep VDEC_RESERVE_NS (0.9 ns by default) for the revision-B
# select that the ECO adds to it. The SPEF is the flow's own extraction at
# nominal RC, so sign-off's slack check at maximum RC stays the binding one.

set root [file normalize [file join [file dirname [info script]] ..]]
set reserve [expr {[info exists ::env(VDEC_RESERVE_NS)] ? $::env(VDEC_RESERVE_NS) : 0.9}]
foreach name {VDEC_ODB VDEC_SPEF VDEC_VIEWS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL loop reserve: $name is not set or names no file"
    exit 1
  }
}

# Slow corner alone
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VDEC_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(VDEC_ODB)
set ::clock_tree_built 1
source $root/flow/constraints/vdec_func.sdc
source $root/flow/scripts/design_names.tcl

# Parasitics of every driven wire
source $root/scripts/layout_parasitics.tcl
if { ![vdec_parasitics::read_complete $::env(VDEC_SPEF) "loop reserve"] } {
  exit 1
}

set worst ""
foreach engine [lsort -dictionary [::vdec_names::engines]] {
  if { [regexp {^(clkbuf|delaybuf|clkload|clock_delay)_} $engine] } {
    continue
  }
  set pattern [::vdec_names::loop_pattern $engine]
  set sources_pattern [::vdec_names::loop_sources_pattern $engine]
  set loop {}
  set sources {}
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [regexp $pattern $name] } {
      lappend loop $cell
    } elseif { [regexp $sources_pattern $name] } {
      lappend sources $cell
    }
  }
  if { [llength $loop] == 0 || [llength $sources] == 0 } {
    puts "FAIL loop reserve: $engine has [llength $loop] loop registers and [llength $sources] phase and DC count registers"
    exit 1
  }

  # Revision B's rule sits on the codebook select from the phase and the DC
  # count as well as on the loop's own outputs, so paths start at both
  set path [lindex [find_timing_paths -from [concat $loop $sources] -to $loop -path_delay max] 0]
  if { $path eq "" } {
    puts "FAIL loop reserve: no timed path through the loop of $engine"
    exit 1
  }
  # The path's slack property is already in the SDC's unit (ns). Run r09
  # converted it a second time and printed 1,176,716,033 ns for 1.177 ns,
  # so a figure that cannot be a loop's slack now fails the check.
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] || abs($slack) > 100.0 } {
    puts "FAIL loop reserve: $engine has a loop slack of '$slack', which is not a slack in ns"
    exit 1
  }
  puts [format "%s: loop slack %.3f ns, from %s to %s" $engine $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}

if { $worst < $reserve } {
  puts [format "FAIL loop reserve: worst loop slack %.3f ns, below the %.3f ns reserve" $worst $reserve]
  exit 1
}
puts [format "PASS loop reserve: worst loop slack %.3f ns, at least the %.3f ns reserve" $worst $reserve]
