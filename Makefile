# vdec: RTL, testbench, flow and sign-off entry points

PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: test model-test cases function early engine-equiv scan-shift reset-x

# CI: model tests, sign-off's function checks, the flow through global
# placement, and the checks of the placed design
test:
	bash scripts/run_tests.sh

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

function:
	signoff run signoff/vdec.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants

early:
	signoff run signoff/vdec.toml -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb

engine-equiv:
	bash scripts/engine_equiv.sh

# Shift through all nine chains of the placed netlist (about 8 minutes)
scan-shift:
	BUILD_DIR=$(BUILD_DIR) bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/3_place.odb

# Four-state simulation: no control output unknown during and after reset
reset-x:
	BUILD_DIR=$(BUILD_DIR) bash scripts/reset_x_check.sh
