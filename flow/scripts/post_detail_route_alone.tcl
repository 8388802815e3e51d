# The detailed route stage's hook (flow/scripts/post_detail_route.tcl) run
# alone on a saved 5_2_route.odb, with the stage's own last steps after it:
# the antenna report and the database. It restarts a run after its
# detailed route when only the hook changed.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#     NUM_CORES=14 LIB_FILES="..." run RUN_SCRIPT=flow/scripts/post_detail_route_alone.tcl \
#     RUN_LOG_NAME_STEM=5_2_route_hook
#
# It reads 5_2_route.odb and writes it again, so a copy stays beside it as
# 5_2_route_before_hook.odb.

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_hook.odb
load_design 5_2_route.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
