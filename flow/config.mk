# vdec on sky130hd, OpenROAD-flow-scripts design configuration

VDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VDEC_FLOW := $(VDEC_ROOT)/flow

export DESIGN_NAME = vdec
export PLATFORM = sky130hd

# Sources
VDEC_RTL ?= $(VDEC_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(VDEC_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VDEC_FLOW)/constraints/vdec_flow.sdc

# Macro views
# The flow reads run-time copies made by flow/scripts/macro_views.py. The
# Liberty copies lack the 0.04 ns transition limit on the address and mask
# pins, which the SDC replaces, and the LEF copies carry a gate area on
# every input pin so that antenna repair sees the nets into the macros.
VDEC_VIEWS = $(WORK_HOME)/views
VDEC_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(VDEC_MACROS),$(VDEC_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(VDEC_MACROS),$(VDEC_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(VDEC_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# Corners
# Synthesis maps at the slow corner. LIB_FILES is passed on make's command
# line by flow/flow.mk, because the platform file overwrites it.
VDEC_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(VDEC_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(VDEC_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach m,$(VDEC_MACROS),$(VDEC_VIEWS)/$(m)_TT_1p8V_25C_fast.lib)

# Synthesis
export SYNTH_SCRIPT = $(VDEC_FLOW)/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export VDEC_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_2
export VDEC_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# Synthesis gives 0.729 mm2 of standard cells (102,900 cells). The floorplan
# strips 0.020 mm2 of synthesis buffers, the scan swap adds 0.095 mm2 (15,069
# flops) and the taps 0.082 mm2, so cells come to 0.886 mm2. With 2.467 mm2
# of macros, 45% utilization needs a core of (2.467 + 0.886) / 0.45 = 7.45
# mm2, or 3343 x 2229 um at 1.5:1. Whole sites and rows make it 3350.18 x
# 2233.12 um (44.8% at the floorplan). The core sits 10 um inside the die.
export DIE_AREA = 0 0 3370.42 2254.88
export CORE_AREA = 10.12 10.88 3360.30 2244.00
export FOOTPRINT_TCL = $(VDEC_FLOW)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(VDEC_FLOW)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(VDEC_FLOW)/scripts/engine_regions.tcl
export TAPCELL_TCL = $(VDEC_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(VDEC_FLOW)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(VDEC_FLOW)/scripts/scan_replace.tcl

# The floorplan's sizing pass works on wire-load delays and stalls on the
# unbuffered reset and scan enable nets, so we only strip the synthesis
# buffers there and leave buffering to repair after global placement.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# The timing-driven placer's repair is virtual, so it only reweights nets.
# The buffers that it kept belonged to no engine group and were held outside
# the engine regions, and with them the adaptation loops lost up to 1.34 ns
# at placement (run r17). Nets of many loads get trees after global
# placement instead.
export GPL_KEEP_OVERFLOW = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(VDEC_FLOW)/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(VDEC_FLOW)/scripts/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(VDEC_FLOW)/scripts/post_detail_place.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.03
# Routed wires ran longer than placement's estimates, and sign-off counted
# 11,112 pins over the slew limit and 259 over the capacitance limit at ss
# (run r09). Repair of slew and capacitance keeps a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The tree builder's own latency balancing delayed whole units behind their
# gates by up to 1.9 ns, so it is turned off and flow/scripts/clock_balance.tcl
# balances the branches after the tree. The flow's repair after the tree would
# still see port delays counted from ideal clocks, so repair runs in
# POST_CTS_TCL once the SDC is read again, with a setup margin for routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -obstruction_aware
export SETUP_SLACK_MARGIN = 0.15
export PRE_CTS_TCL = $(VDEC_FLOW)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VDEC_FLOW)/scripts/post_cts.tcl
export VDEC_SDC_FILE = $(VDEC_FLOW)/constraints/vdec_flow.sdc

# Global route
# Antenna repair runs in POST_GLOBAL_ROUTE_TCL with a ratio margin.
export PRE_GLOBAL_ROUTE_TCL = $(VDEC_FLOW)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(VDEC_FLOW)/scripts/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# The flow's repair on global-route parasitics reroutes after every change
# and got through about 600 of 118,000 nets a minute in repair_design, so it
# stays off. The tree's repair leaves a setup margin for routing instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# Run r09 stopped the router after nine passes (1 h 45 min on 12 threads)
# with 1,438 violations left, and sign-off counted 317 nets over the antenna
# ratio, since antenna repair ran only at global route. The router now runs
# until it is clean or 32 passes are done; the late passes touch only the
# boxes around the remaining violations. Antennas are then repaired on the
# routed wires, and each repair is routed again, at most twice.
export DETAILED_ROUTE_END_ITERATION = 32
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Then each gated clock net over 0.72 ns at ss on the extracted wires gets
# a copy of its clock gate for half of its loads, routed in the same stage
# (flow/scripts/post_detail_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(VDEC_FLOW)/scripts/post_detail_route.tcl

# Routed-database ECO ahead of the fill cells: setup and hold repaired on
# the extracted wires, and only the changed nets routed again. On a copy of
# run r13's routed database it took setup at ss from -0.420 to -0.009 ns and
# hold at ff from -0.195 to -0.014 ns (flow's extraction).
export PRE_FILLCELL_TCL = $(VDEC_FLOW)/scripts/eco.tcl

# Reports
# The flow's own metrics take minutes a stage at this size, and the
# placement report (report_place.tcl) gives the figures that we use.
export SKIP_REPORT_METRICS = 1
