# After the clock tree: drive the clock ports, balance the gated branches,
# then repair against port budgets counted from the built tree

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
vdec_trunk::release

# The SDC counts port delays from the registers' mean clock arrival, which
# it only reads from the tree once this is set. SDC_FILE is unset by this
# stage, so the path comes in VDEC_SDC_FILE.
set ::clock_tree_built 1
source $::env(VDEC_SDC_FILE)

# Tree buffers beside their loads, then the register clock's port (the core
# clock's trunk was built before the tree)
vdec_balance::relocate
vdec_balance::split_long 1300
vdec_balance::drive_port reg_clk
estimate_parasitics -placement

# Balance at the slow corner, in three passes
foreach {port clock} {clk clk reg_clk reg_clk} {
  set target [vdec_balance::run $port $clock slow 0.12e-9]
  estimate_parasitics -placement
  foreach pass {2 3} {
    vdec_balance::run $port $clock slow 0.12e-9 $target
    estimate_parasitics -placement
  }
}
utl::info FLW 921 "$vdec_balance::added clock delay stages"

# Port budgets again, from the balanced arrival
source $::env(VDEC_SDC_FILE)

# Slew and capacitance: the tree's buffers and delay stages moved since the
# placement's repair, and the flow's own repair after the tree is off
repair_design_helper
estimate_parasitics -placement

# Setup with a margin for routing, then hold with HOLD_SLACK_MARGIN, at both corners
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold

# Legalize the delay stages and repair buffers. Legalization moves cells by
# up to 150 um, so hold is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Save before the report, so that a failing report costs no rerun of the tree
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb

# Pin band density
source [file join [file dirname [info script]] .. .. scripts pin_band_density.tcl]
vdec_bands::report [ord::get_db_block] $::env(REPORTS_DIR)/vdec_cts_pin_bands.txt

source [file join [file dirname [info script]] report_stage.tcl]
vdec_report::write cts placement
