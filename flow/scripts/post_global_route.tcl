# After global routing: the clock balanced again, antennas, then the stage's report

# The tree was balanced on placement estimates. On the global router's
# wires the core spread grew from 0.36 to about 1.1 ns at ss in the trial of
# the two-depth gating (the SRAM clock pins 0.9 ns early, the IDCT row pass
# late), as it did from 0.54 to 1.24 ns between the tree and sign-off in
# run r13. One more pass pads the early branches on these estimates, and
# the router then routes the new stages.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
foreach {port clock} {clk clk reg_clk reg_clk} {
  vdec_balance::run $port $clock slow 0.12e-9
}
utl::info FLW 961 "Global route: $vdec_balance::added clock delay stages added"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing


# A margin of 30% leaves room for the extraction at sign-off
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# Save before the report, so that a failing report costs no rerun of the router
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file join [file dirname [info script]] report_stage.tcl]
vdec_report::write grt global_routing
