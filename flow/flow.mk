# Physical flow: synthesis to GDS, and the checks of the placed design

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
FLOW_WORK = $(abspath $(BUILD_DIR))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/vdec/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/vdec/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/vdec/base
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_CORES = 6

# Yosys maps at the slow corner, with the macros' Liberty for their black boxes
FLOW_SYNTH_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) LIB_FILES="$(FLOW_SYNTH_LIBS)"

# A check's log fails it on any object that an SDC names and the design lacks
FLOW_UNMATCHED = not found|no valid objects

.PHONY: synth floorplan place cts global-route route finish ci-flow flow-checks

$(FLOW_VIEWS)/done: flow/scripts/macro_views.py
	python3 flow/scripts/macro_views.py $(FLOW_VIEWS)
	touch $@

synth: $(FLOW_VIEWS)/done
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLOW_REPORTS)/ir_floorplan/ir_drop.txt

$(FLOW_REPORTS)/ir_floorplan/ir_drop.txt: $(FLOW_RESULTS)/2_floorplan.odb flow/scripts/ir_drop.tcl
	VDEC_IR_ODB=$< VDEC_IR_REPORTS=$(dir $@) VDEC_VIEWS=$(FLOW_VIEWS) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/scripts/ir_drop.tcl > $(FLOW_LOGS)/vdec_ir_floorplan.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/vdec_ir_floorplan.log; rm -f $@; exit 1; }
	cat $@

place: floorplan
	$(ORFS) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLOW_REPORTS)/vdec_place_summary.txt $(FLOW_REPORTS)/ir_place/ir_drop.txt
	@echo "Placed database: $(FLOW_RESULTS)/3_place.odb"

$(FLOW_REPORTS)/vdec_place_summary.txt: $(FLOW_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=vdec_place_report

$(FLOW_REPORTS)/ir_place/ir_drop.txt: $(FLOW_RESULTS)/3_place.odb flow/scripts/ir_drop.tcl
	VDEC_IR_ODB=$< VDEC_IR_REPORTS=$(dir $@) VDEC_VIEWS=$(FLOW_VIEWS) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/scripts/ir_drop.tcl > $(FLOW_LOGS)/vdec_ir_place.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/vdec_ir_place.log; rm -f $@; exit 1; }
	cat $@

# The tree and global route write their reports from their own hooks
cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) grt

route: global-route
	$(ORFS) route

finish: route
	$(ORFS) finish
	@echo "Final database: $(FLOW_RESULTS)/6_final.odb"

# Constraints of every mode, supplies, floorplan and scan targets, clock gates
flow-checks:
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=vdec_check_$$mode \
	    VDEC_SDC=$(CURDIR)/flow/constraints/vdec_$$mode.sdc || exit 1; \
	  if grep -E "$(FLOW_UNMATCHED)" $(FLOW_LOGS)/vdec_check_$$mode.log; then \
	    echo "flow-checks: vdec_$$mode.sdc names objects that the design lacks"; exit 1; fi; \
	done
	VDEC_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb VDEC_PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  VDEC_CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl
	VDEC_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_clock_gates.tcl

# CI: the flow through global placement with scan, then its checks
ci-flow: place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-checks
	@echo "Placed database: $(FLOW_RESULTS)/3_place.odb"
