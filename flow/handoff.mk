# Views for the integrator, from one revision's final database
#
#   make handoff                                  revision A, from the flow's 6_final.odb
#   make handoff HANDOFF_REVISION=b HANDOFF_ODB=build/eco/flow/results/sky130hd/vdec/eco/6_final.odb

HANDOFF_REVISION ?= a
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_DIR = $(BUILD_DIR)/handoff/$(HANDOFF_REVISION)
HANDOFF_THREADS ?= $(FLOW_CORES)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Extraction rules by corner, as in the sign-off limits
HANDOFF_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min

HANDOFF_VIEWS = $(HANDOFF_DIR)/vdec.gds $(HANDOFF_DIR)/vdec.lef $(HANDOFF_DIR)/vdec.v $(HANDOFF_DIR)/vdec_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/vdec_$(corner).spef $(HANDOFF_DIR)/lib/vdec_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/vdec_$(mode).sdc) \
  $(HANDOFF_DIR)/reports/views_read.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@echo "Views of revision $(HANDOFF_REVISION) from $(abspath $(HANDOFF_ODB)) in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/logs/.dir:
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/model $(HANDOFF_DIR)/reports
	touch $@

$(HANDOFF_DIR)/vdec.gds: $(HANDOFF_GDS) | $(HANDOFF_DIR)/logs/.dir
	cp $< $@

$(HANDOFF_DIR)/vdec.lef $(HANDOFF_DIR)/vdec.v $(HANDOFF_DIR)/vdec_pg.v &: $(HANDOFF_ODB) flow/scripts/handoff_views.tcl | $(HANDOFF_DIR)/logs/.dir
	VDEC_HANDOFF_ODB=$(HANDOFF_ODB) VDEC_HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/views.log; exit 1; }

$(HANDOFF_DIR)/spef/vdec_%.spef: $(HANDOFF_ODB) flow/scripts/extract.tcl | $(HANDOFF_DIR)/logs/.dir
	test -n "$(HANDOFF_RC_$*)"
	VDEC_EXTRACT_ODB=$(HANDOFF_ODB) VDEC_EXTRACT_SPEF=$@.part RCX_RULES=$(HANDOFF_RCX).$(HANDOFF_RC_$*).calibre \
	  $(HANDOFF_OPENROAD) flow/scripts/extract.tcl > $(HANDOFF_DIR)/logs/spef_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/spef_$*.log; exit 1; }
	mv $@.part $@

# Each mode's SDC, with the budgets' reference registers and every figure
# written out. The flow's SDCs source sign-off's sdc.tcl, which the
# integrator lacks, so the written file must call none of its procedures.
HANDOFF_FOREIGN = ^\s*source|at_mean_arrival|mean_clock_arrival|clock_arrival

$(HANDOFF_DIR)/sdc/vdec_%.sdc: flow/constraints/vdec_%.sdc flow/scripts/handoff_sdc.tcl \
    $(HANDOFF_DIR)/spef/vdec_ss_100C_1v60.spef | $(FLOW_VIEWS)/done
	VDEC_HANDOFF_ODB=$(HANDOFF_ODB) VDEC_HANDOFF_SPEF=$(HANDOFF_DIR)/spef/vdec_ss_100C_1v60.spef \
	  VDEC_VIEWS=$(FLOW_VIEWS) VDEC_SDC=$< VDEC_SDC_OUT=$@.part \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	@if grep -nE '$(HANDOFF_FOREIGN)' $@.part; then echo "handoff: $@ still calls the flow's procedures"; exit 1; fi
	@grep -q '^create_clock' $@.part || { echo "handoff: $@ has no clock"; exit 1; }
	VDEC_HANDOFF_ODB=$(HANDOFF_ODB) VDEC_VIEWS=$(FLOW_VIEWS) VDEC_SDC=$@.part \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc_read.tcl > $(HANDOFF_DIR)/logs/sdc_$*_read.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/sdc_$*_read.log; exit 1; }
	@if grep -E '$(FLOW_UNMATCHED)' $(HANDOFF_DIR)/logs/sdc_$*.log $(HANDOFF_DIR)/logs/sdc_$*_read.log; then \
	  echo "handoff: $@ names objects that the design or its libraries lack"; exit 1; fi
	mv $@.part $@

# Timing models from the functional SDC without its driving cells, since
# write_timing_model counts the clock port's driver into every arc.
$(HANDOFF_DIR)/model/vdec_func.sdc: $(HANDOFF_DIR)/sdc/vdec_func.sdc
	grep -v '^set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "handoff: $@ keeps a driving cell"; exit 1; fi

$(HANDOFF_DIR)/lib/vdec_%.lib: $(HANDOFF_DIR)/model/vdec_func.sdc $(HANDOFF_DIR)/spef/vdec_%.spef flow/scripts/handoff_model.tcl | $(FLOW_VIEWS)/done
	VDEC_HANDOFF_ODB=$(HANDOFF_ODB) VDEC_HANDOFF_SPEF=$(HANDOFF_DIR)/spef/vdec_$*.spef VDEC_VIEWS=$(FLOW_VIEWS) \
	  VDEC_CORNER=$* VDEC_SDC=$< VDEC_MODEL=$@.part VDEC_CLOCK_REPORT=$(HANDOFF_DIR)/reports/clocks_$*.txt \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_model.tcl > $(HANDOFF_DIR)/logs/lib_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/lib_$*.log; exit 1; }
	@if grep -E '$(FLOW_UNMATCHED)' $(HANDOFF_DIR)/logs/lib_$*.log; then \
	  echo "handoff: the model's SDC names objects that the $* libraries lack"; exit 1; fi
	mv $@.part $@

# The netlist, the typical SPEF and the functional SDC read back together
$(HANDOFF_DIR)/reports/views_read.txt: $(HANDOFF_DIR)/vdec.v $(HANDOFF_DIR)/spef/vdec_tt_025C_1v80.spef \
    $(HANDOFF_DIR)/sdc/vdec_func.sdc flow/scripts/handoff_check.tcl | $(FLOW_VIEWS)/done
	VDEC_HANDOFF_DIR=$(HANDOFF_DIR) VDEC_VIEWS=$(FLOW_VIEWS) VDEC_CHECK_REPORT=$@.part \
	  $(HANDOFF_STA) flow/scripts/handoff_check.tcl > $(HANDOFF_DIR)/logs/views_read.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/views_read.log; exit 1; }
	@if grep -E '$(FLOW_UNMATCHED)' $(HANDOFF_DIR)/logs/views_read.log; then \
	  echo "handoff: the netlist, SPEF and SDC do not name the same objects"; exit 1; fi
	mv $@.part $@
	cat $@
