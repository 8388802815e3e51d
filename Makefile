# vdec: RTL, testbench, flow and sign-off entry points

PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: test model-test cases function early checks engine-equiv signoff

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
