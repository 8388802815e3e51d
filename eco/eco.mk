# Revision B as an ECO on the routed base database
#
#   make eco BASE_ODB=build/flow/results/sky130hd/vdec/base/6_final.odb ECO_DIR=build/eco ECO_CORES=3

BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
BASE_NETLIST ?= $(dir $(BASE_ODB))1_2_yosys.v
BASE_SDC ?= $(dir $(BASE_ODB))6_final.sdc
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_CORES ?= $(FLOW_CORES)
ECO_WORK = $(abspath $(ECO_DIR))
ECO_SOURCE = $(ECO_WORK)/source
ECO_CELLS = $(ECO_WORK)/cells
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/vdec/eco
ECO_REPORTS = $(ECO_FLOW)/reports/sky130hd/vdec/eco
ECO_LOGS = $(ECO_FLOW)/logs/sky130hd/vdec/eco
ECO_VIEWS = $(ECO_FLOW)/views
ECO_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# ABC maps no multi-output cell, and the platform's own list comes first
ECO_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah_* sky130_fd_sc_hd__ha_*

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco \
  VDEC_RTL=$(ECO_SOURCE)/rtl NUM_CORES=$(ECO_CORES) \
  LIB_FILES="$(ECO_SLOW_LIB) $(ECO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(ECO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

.PHONY: eco eco-synth eco-checks

# Revision B's sources: a copy of the committed tree with the patch applied
$(ECO_SOURCE)/done: eco/level_rule.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive HEAD | tar -x -C $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 -s < eco/level_rule.patch
	touch $@

$(ECO_VIEWS)/done: flow/scripts/macro_views.py
	python3 flow/scripts/macro_views.py $(ECO_VIEWS)
	touch $@

# The whole patched netlist, for the equivalence check (files.synth)
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SOURCE)/done $(ECO_VIEWS)/done
	TMPDIR=/tmp $(ECO_ORFS) synth

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# The new modules alone, which the splice copies
$(ECO_CELLS)/vdec_eco_engine.json: $(ECO_SOURCE)/done eco/synth_eco.tcl eco/vdec_eco_engine.sv eco/vdec_eco_reference.sv
	mkdir -p $(ECO_CELLS)
	TMPDIR=/tmp VDEC_ECO_RTL=$(ECO_SOURCE)/rtl VDEC_ECO_LIB=$(ECO_SLOW_LIB) \
	  VDEC_ECO_DONT_USE="$(ECO_DONT_USE)" VDEC_ECO_OUT=$(ECO_CELLS) \
	  yosys -q -l $(ECO_CELLS)/synth_eco.log -c eco/synth_eco.tcl

$(ECO_WORK)/splice_data.tcl: $(ECO_CELLS)/vdec_eco_engine.json $(BASE_NETLIST) eco/plan.py
	python3 eco/plan.py --base-netlist $(BASE_NETLIST) \
	  --engine-cells $(ECO_CELLS)/vdec_eco_engine.json --regs-cells $(ECO_CELLS)/vdec_regs_control.json \
	  --out $@

# Splice, legalization and, on a routed base, the incremental route
$(ECO_WORK)/eco.odb: $(ECO_WORK)/splice_data.tcl $(BASE_ODB) $(ECO_VIEWS)/done eco/splice.tcl eco/loop_sizing.tcl flow/scripts/route_retry.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	VDEC_ECO_BASE_ODB=$(abspath $(BASE_ODB)) VDEC_ECO_DATA=$< VDEC_ECO_VIEWS=$(ECO_VIEWS) \
	  VDEC_ECO_ODB=$@.partial VDEC_ECO_REPORT=$(ECO_REPORTS)/eco_splice.txt \
	  VDEC_ECO_DRC=$(ECO_REPORTS)/eco_drc.rpt VDEC_ECO_LOG=$(ECO_LOGS)/eco_splice.log \
	  openroad -no_splash -exit -threads $(ECO_CORES) eco/splice.tcl > $(ECO_LOGS)/eco_splice.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_LOGS)/eco_splice.log | tail -5; exit 1; }
	mv $@.partial $@

# Final database, DEF, netlist and GDS through the flow's own last steps.
# The report and the GDS run one after the other: under make signoff's -j 2
# the jobserver reaches the flow's make, and the GDS step then started
# before the report had written the DEF that it reads.
# A placed base gets no GDS, and the target says so.
eco: $(ECO_WORK)/eco.odb $(ECO_RESULTS)/1_2_yosys.v
	@if ! grep -q '^routed base' $(ECO_REPORTS)/eco_splice.txt; then \
	  echo "eco: $(BASE_ODB) is not routed, so the ECO stops at $(ECO_WORK)/eco.odb (placed)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-checks ECO_FINAL=$(ECO_WORK)/eco.odb ECO_SPEF=; \
	  exit 1; fi
	cp $(ECO_WORK)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-checks \
	  ECO_FINAL=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef
	@echo "ECO database: $(ECO_RESULTS)/6_final.odb, GDS: $(ECO_RESULTS)/6_final.gds, netlist for files.synth: $(ECO_RESULTS)/1_2_yosys.v"

# Cells added or moved, and the loop at ss with OCV
ECO_FINAL ?= $(ECO_RESULTS)/6_final.odb
ECO_SPEF ?= $(ECO_RESULTS)/6_final.spef
eco-checks:
	mkdir -p $(ECO_REPORTS)
	@# Both checks run, and the target fails at the end if either failed
	@cells=0; timing=0; \
	VDEC_BASE_ODB=$(abspath $(BASE_ODB)) VDEC_ECO_ODB=$(ECO_FINAL) \
	  openroad -no_splash -exit -threads $(ECO_CORES) scripts/eco_cells.tcl > $(ECO_REPORTS)/eco_cells.txt 2>&1 || cells=$$?; \
	grep -E 'PASS|FAIL' $(ECO_REPORTS)/eco_cells.txt; \
	VDEC_ODB=$(ECO_FINAL) VDEC_SPEF=$(ECO_SPEF) VDEC_VIEWS=$(ECO_VIEWS) \
	  openroad -no_splash -exit -threads $(ECO_CORES) eco/timing.tcl > $(ECO_REPORTS)/eco_timing.txt 2>&1 || timing=$$?; \
	grep -E 'loop slack|PASS|FAIL' $(ECO_REPORTS)/eco_timing.txt; \
	test $$cells -eq 0 && test $$timing -eq 0
