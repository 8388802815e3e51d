# After the clock tree: port budgets against the built tree, then timing repair

# The SDC counts port delays from the registers' mean clock arrival, which
# it only reads from the tree once this is set. SDC_FILE is unset by this
# stage, so the path comes in VDEC_SDC_FILE.
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
estimate_parasitics -placement

# Unit gates
# The tree builder left each unit's registers up to 1.5 ns early against
# the rest of clk, and put its own delay buffers below the unit gates. We
# add clkbuf_16 stages (0.215 ns each at the slow corner, measured in this
# tree) ahead of each unit gate until its registers' mean arrival meets the
# mean of the registers outside the unit gates, whose arrival stays put.
set unit_gate_pattern {/u_gate$}
set stage_delay 0.215e-9
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set arrivals {}
set fixed {}
foreach {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set arrival [dict get $corners slow]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set unit ""
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "post_cts: clock net [$net getName] has no driver"
    }
    if { [string match *sdlclkp* [[$driver getMaster] getName]] } {
      if { [regexp $unit_gate_pattern [$driver getName]] } {
        set unit $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if { $unit eq "" } {
    lappend fixed $arrival
  } else {
    dict lappend arrivals $unit $arrival
  }
}
if { [dict size $arrivals] == 0 || [llength $fixed] == 0 } {
  error "post_cts: found [dict size $arrivals] unit gates and [llength $fixed] registers outside them"
}
set target [expr {[tcl::mathop::+ {*}$fixed] / [llength $fixed]}]
foreach {gate values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set count [expr {int(round(($target - $mean) / $stage_delay))}]
  utl::info FLW 910 "[$gate getName]: [llength $values] registers, mean arrival [format %.3f [expr {$mean * 1e9}]] ns, [expr {max($count, 0)}] delay stages"
  set clock_pin [$gate findITerm CLK]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [regsub -all {[][/\.]+} [$gate getName] _]delay_$stage
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set source [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
estimate_parasitics -placement

# Port budgets again, from the new mean arrival
source $::env(VDEC_SDC_FILE)

# Setup, then hold with HOLD_SLACK_MARGIN, at both corners. Setup repair
# is bounded because paths into the clock gates lose the tree's insertion
# delay, which no resizing wins back, and it cycled on them for minutes.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold

# Legalize the delay stages and repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Save before the report, so that a failing report costs no rerun of the tree
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
source [file join [file dirname [info script]] report_stage.tcl]
vdec_report::write cts placement
