DESIGN := fassaite_armc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

.PHONY: all test model early check-floorplan signoff clean
all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/equivalence.mk

# TESTS
# The command that CI and the README name: the locked limits, the design
# description, every bench run on the RTL, coverage and the mutants.
test: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_extra.py --check

# LAYOUT CHECKS
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(SYNTH_NETLIST) $(FLOW_RESULTS)/3_place.def

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks.
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full
	$(MAKE) own-checks CHECK_STAGE=final

clean:
	rm -rf build/*
