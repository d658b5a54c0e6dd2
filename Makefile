DESIGN := fassaite_armc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

# The recorded run whose routed database made the committed generated files
# (runs/dup_table.txt and the views); raised with each recorded run.
RUN_NAME ?= 12

.PHONY: all test model early check-floorplan signoff clean
all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/equivalence.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk

# TESTS
# The command that CI and the README name: the locked limits, the design
# description, every bench run, coverage and the mutants, on the release 1.0
# RTL, on the RTL and bench patched by ECO 1, on the bench of ECO 2 and on the
# RTL and bench of ECO 4, side by side.
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO3_CONFIG := signoff/$(DESIGN)_eco3.toml
ECO4_CONFIG := signoff/$(DESIGN)_eco4.toml
TEST_GROUPS := lock,design,bench,coverage,mutants

test: model eco1-src eco2-src eco4-src
	@mkdir -p build/signoff
	@signoff run $(SIGNOFF_CONFIG) --only $(TEST_GROUPS) --out build/signoff/test > build/signoff/test.log 2>&1 & \
	release=$$!; \
	signoff run $(ECO1_CONFIG) --only $(TEST_GROUPS) --out build/signoff/eco1_test > build/signoff/eco1_test.log 2>&1 & \
	eco1=$$!; \
	signoff run $(ECO4_CONFIG) --only $(TEST_GROUPS) --out build/signoff/eco4_test > build/signoff/eco4_test.log 2>&1 & \
	eco4=$$!; \
	signoff run $(ECO2_CONFIG) --only $(TEST_GROUPS) --out build/signoff/eco2_test > build/signoff/eco2_test.log 2>&1; \
	eco2=$$?; \
	signoff run $(ECO3_CONFIG) --only lock,design --out build/signoff/eco3_test > build/signoff/eco3_test.log 2>&1; \
	eco3=$$?; \
	wait $$release; \
	status=$$?; \
	wait $$eco1; \
	eco1_status=$$?; \
	wait $$eco4; \
	eco4_status=$$?; \
	cat build/signoff/test.log build/signoff/eco1_test.log build/signoff/eco2_test.log build/signoff/eco3_test.log \
		build/signoff/eco4_test.log; \
	[ $$status -eq 0 ] && [ $$eco1_status -eq 0 ] && [ $$eco2 -eq 0 ] && [ $$eco3 -eq 0 ] && [ $$eco4_status -eq 0 ]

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

# Release 1.4 first, then release 1.3, release 1.0, ECO 1 and ECO 2: each
# one's whole sign-off and the project's own checks on its final layout,
# which run even when sign-off fails, after every layout and view is built.
# Each sign-off's wall time, the peak size of its largest process and the
# machine's peak memory in use, sampled every 5 s, go to
# build/signoff/NAME.time. The duplicate table of the release 1.0 layout, the
# spare tables of releases 1.3 and 1.4 and the ECO 4 map's tables are copied
# into runs/, where they are committed after a recorded run. Release 1.4's
# synthesis is built first too, since its configuration names the netlist and
# the ECO 4 layout, made from spare cells, does not need it.
TIMED = scripts/timed.sh

signoff: final views eco1 eco1-views eco2 eco2-views eco3 eco3-views eco4 eco4-views eco4-synth
	@status=0; \
	$(TIMED) build/signoff/eco4_full.time signoff run $(ECO4_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco4_full || status=1; \
	$(MAKE) --no-print-directory eco4-checks || status=1; \
	$(MAKE) --no-print-directory eco4-map-tables || status=1; \
	cp $(ECO4_TABLE) runs/spare_table_1_4.txt || status=1; \
	cp $(ECO4_MAP_TABLES) runs/eco4_map.txt || status=1; \
	$(TIMED) build/signoff/eco3_full.time signoff run $(ECO3_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco3_full || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	cp $(ECO3_TABLE) runs/spare_table.txt || status=1; \
	$(TIMED) build/signoff/full.time signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final || status=1; \
	cp $(CHECK_BUILD)/final/dup_table.txt runs/dup_table.txt || status=1; \
	$(TIMED) build/signoff/eco1_full.time signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco1_full || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(TIMED) build/signoff/eco2_full.time signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco2_full || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	for name in eco4_full eco3_full full eco1_full eco2_full; do echo "sign-off $$name: $$(cat build/signoff/$$name.time)"; done; \
	exit $$status

clean:
	rm -rf build/*
