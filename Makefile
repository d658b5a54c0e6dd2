DESIGN := fassaite_armc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

# The recorded run whose routed database made the committed generated files
# (runs/dup_table.txt and the views); raised with each recorded run.
RUN_NAME ?= 28

.PHONY: all test model early check-floorplan signoff clean
all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/equivalence.mk
include scripts/lanes.mk
include scripts/crossing.mk

# TESTS
# The command that CI and the README name: the locked limits, the design
# description, every bench run, coverage and the mutants.
TEST_GROUPS := lock,design,bench,coverage,mutants

test: model
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_GROUPS) --out build/signoff/test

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
# SIGNOFF_ARGS passes options such as --release or --record to the run.
SIGNOFF_ARGS ?=

# The whole sign-off of the final layout, then the project's own checks on it
# and on the RTL, which run even when sign-off fails. The sign-off's wall time,
# the peak size of its largest process and the machine's peak memory in use,
# sampled every 5 s, go to build/signoff/full.time. The duplicate table is
# copied into runs/, where it is committed after a recorded run.
TIMED = scripts/timed.sh

signoff: final views
	@status=0; \
	$(TIMED) build/signoff/full.time signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory rtl-checks || status=1; \
	cp $(CHECK_BUILD)/final/dup_table.txt runs/dup_table.txt || status=1; \
	echo "sign-off: $$(cat build/signoff/full.time)"; \
	exit $$status

clean:
	rm -rf build/*
