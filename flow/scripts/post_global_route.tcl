# After global routing: antennas, then the stage's report

# A margin of 30% leaves room for the extraction at sign-off
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# Save before the report, so that a failing report costs no rerun of the router
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file join [file dirname [info script]] report_stage.tcl]
vdec_report::write grt global_routing
