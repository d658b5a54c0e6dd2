ECO4_BUILD := build/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES := eco/eco4/rtl.patch $(wildcard eco/eco4/tb.patch)
ECO4_RTL_FILES := $(addprefix $(ECO4_SRC)/,$(RTL_FILES))

# PATCHED SOURCES
# Release 1.2's patched RTL, bench and constraints with the descriptor error
# flag, and the bench's tests of it once they exist.
.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/patched

$(ECO4_BUILD)/src.sum: FORCE
	$(call fingerprint,$(RTL_FILES) $(wildcard constraints/*.sdc) $(shell find tb -type f | sort) \
		$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO4_PATCHES),eco4 sources)

$(ECO4_SRC)/patched: $(ECO4_BUILD)/src.sum $(ECO1_SRC)/patched $(ECO2_SRC)/patched
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/constraints $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
		patch -s -p1 -d $(ECO4_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The 1.4 RTL through the flow's own synthesis, into its own folder.
ECO4_FLOW := $(ECO4_BUILD)/flow
ECO4_SYNTH := $(ECO4_FLOW)/synth/$(DESIGN).v

.PHONY: eco4-synth
eco4-synth: eco4-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO4_FLOW) RTL_FILES="$(ECO4_RTL_FILES)"

# SPARE NETLIST
# The hand-made netlist checked against the rules and the RTL's next states,
# and turned into the plan of pins to move.
ECO4_PLAN := $(ECO4_BUILD)/plan.txt
ECO4_PLAN_INPUTS := eco/eco4/spares.v eco/eco4/layout_nets.txt eco/eco4/plan.py

.PHONY: eco4-plan
eco4-plan: $(ECO4_PLAN)

$(ECO4_BUILD)/plan.sum: FORCE
	$(call fingerprint,$(ECO4_PLAN_INPUTS),eco4 plan)

$(ECO4_PLAN): $(ECO4_BUILD)/plan.sum
	@mkdir -p $(ECO4_BUILD)
	$(PYTHON) eco/eco4/plan.py eco/eco4/spares.v eco/eco4/layout_nets.txt --plan $@.new
	mv $@.new $@

# ECO 4
# The map on the routed release 1.3 database in one session, saved before
# any routing; the changed nets routed in a second; then the flow's final
# report and GDS merge in the flow variant eco4.
ECO4_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco4
ECO4_MAP := $(ECO4_RESULTS)/6_0_eco4_map.odb
ECO4_INPUTS = eco/eco4/eco.tcl flow/config.mk flow/rc.tcl
ECO4_RUN = $(PNR_FLOW) FLOW_VARIANT=eco4 run FLOW_SCRIPTS=$(abspath flow) ECO_SCRIPTS=$(abspath scripts) \
	FUNC_SDC=$(abspath $(ECO3_SDC_DIR)/func.sdc) RUN_SCRIPT=$(abspath eco/eco4/eco.tcl) \
	ECO_FROM=$(abspath $(ECO3_RESULTS)) ECO_PLAN=$(abspath $(ECO4_PLAN))

.PHONY: eco4 eco4-map
eco4: $(ECO4_RESULTS)/6_final.gds
eco4-map: $(ECO4_MAP)

ifeq ($(ECO1_NESTED),)
$(FLOW_BUILD)/eco4_map.sum: $(ECO3_RESULTS)/6_final.gds $(ECO4_PLAN) FORCE
	$(call fingerprint,$(ECO3_RESULTS)/6_final.def $(ECO4_PLAN) $(ECO4_INPUTS) $(ECO3_SDC_DIR)/common.sdc \
		$(ECO3_SDC_DIR)/func.sdc,$(PNR_VERSION))

$(ECO4_MAP): $(FLOW_BUILD)/eco4_map.sum
	@mkdir -p $(ECO4_RESULTS)
	rm -f $(ECO4_RESULTS)/6_*
	$(ECO4_RUN) ECO_STAGE=map RUN_LOG_NAME_STEM=6_0_eco4_map

$(ECO4_RESULTS)/6_final.gds: $(ECO4_MAP)
	rm -f $@ $(ECO4_RESULTS)/6_1_* $(ECO4_RESULTS)/6_final.*
	$(ECO4_RUN) ECO_STAGE=route RUN_LOG_NAME_STEM=6_0_eco4_route
	$(PNR_FLOW) FLOW_VARIANT=eco4 do-6_report do-gds
endif

include eco/eco4/checks.mk

# VIEWS
ECO4_RUN_NAME ?= 24
ECO4_VIEWS := $(ECO4_BUILD)/views

.PHONY: eco4-views
eco4-views: eco2-src $(ECO4_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views -o $(ECO4_RESULTS)/6_final.gds ECO1_NESTED=1 \
		FLOW_RESULTS=$(ECO4_RESULTS) FLOW_BUILD=$(ECO4_BUILD)/flow VIEWS_DIR=$(ECO4_VIEWS) \
		VIEWS_SDC_DIR=$(ECO3_SDC_DIR) RUN_NAME=$(ECO4_RUN_NAME)

# OWN CHECKS AND EQUIVALENCE
# Release 1.3's checks on the ECO 4 database, on the 1.4 RTL and bench: the
# own checks, the clock report at SS, TT and FF, the SRAM gates and advance
# against release 1.1's measurement, window fill's gate; then the 1.4 spare
# table and check. The tables of the map run in make signoff.
ECO4_CHECK_VARS = ECO1_NESTED=1 CHECK_STAGE=final FLOW_RESULTS=$(ECO4_RESULTS) CHECK_BUILD=$(ECO4_BUILD)/checks \
	DESIGN_JSON=designs/fassaite_armc_eco4.json SYNTH_NETLIST=$(ECO4_SYNTH) RUN_NAME=$(ECO4_RUN_NAME) \
	CHECK_SDC_DIR=$(ECO3_SDC_DIR) CHECK_CORNERS="$(ECO2_CORNERS)"

.PHONY: eco4-checks eco4-gates eco4-macros eco4-gate-check eco4-equivalence
eco4-checks: eco4-src eco4-synth $(ECO4_RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO4_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco4-gates || status=1; \
	$(MAKE) --no-print-directory eco4-macros || status=1; \
	$(MAKE) --no-print-directory eco4-gate-check || status=1; \
	$(MAKE) --no-print-directory eco4-table || status=1; \
	$(MAKE) --no-print-directory eco4-spare-check || status=1; \
	exit $$status

eco4-gate-check: eco4-src
	SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) tests/gating/gate_check.sh designs/fassaite_armc_eco4.json \
		$(ECO4_BUILD)/checks/gate $(ECO2_GATE_RUNS)

eco4-gates: eco2-src
	@rm -f $(ECO4_BUILD)/checks/final/clock_report_func_slow.log
	@$(MAKE) --no-print-directory clock-report $(ECO4_CHECK_VARS) CHECK_MODES=func CHECK_CORNERS=slow \
		> $(ECO4_BUILD)/gates_clock_report.log 2>&1 || true
	$(PYTHON) eco/eco2/compare_gates.py $(ECO2_MEASURE) $(ECO4_BUILD)/checks/final/clock_report_func_slow.log

eco4-macros:
	@mkdir -p $(ECO4_BUILD)/checks/macros
	@for corner in slow fast; do \
		STAGE=final MODE=func CORNER=$$corner SDC=$(ECO3_SDC_DIR)/func.sdc FLOW_RESULTS=$(ECO4_RESULTS) \
		CHECK_DIR=$(ECO4_BUILD)/checks/macros/$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
		CHANGED_NETS=$(ECO4_RESULTS)/eco4_changed_nets.txt \
		$(CHECK_PNR) eco/eco2/measure.tcl > $(ECO4_BUILD)/checks/macros/$$corner.log 2>&1 \
			|| { tail -5 $(ECO4_BUILD)/checks/macros/$$corner.log; echo "FAIL measurement at $$corner"; exit 1; }; \
	done
	$(PYTHON) eco/eco4/macro_table.py $(ECO2_MEASURE) $(ECO4_BUILD)/checks/macros/slow.log \
		$(ECO4_BUILD)/checks/macros/fast.log > $(ECO4_BUILD)/checks/macro_table.txt; status=$$?; \
		cat $(ECO4_BUILD)/checks/macro_table.txt; exit $$status

# The six used spare flops take their RTL registers' names from the map in
# the proof's copy of the netlist; the unused ones stay outside every
# compared cone.
eco4-equivalence: eco4-synth $(ECO4_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence $(ECO4_CHECK_VARS) EQ_STAGE=final \
		EQ_BUILD=$(ECO4_BUILD)/checks/equivalence RTL_FILES="$(ECO4_RTL_FILES)" EQ_RENAMES=eco/eco4/registers.txt

# TABLES OF THE MAP
# Timing sessions that agree with sign-off, on release 1.3's layout and on
# ECO 4's routed layout: each spare cell with its group and distance from
# the pins it serves, each tapped net with its worst slack before and after,
# the six scan links with their hold at FF, and every existing endpoint that
# lost more than 1 ps. make signoff copies the tables into runs/.
ECO4_MAP_TABLES := $(ECO4_BUILD)/map_tables.txt

.PHONY: eco4-map-tables
eco4-map-tables: eco2-src $(ECO4_RESULTS)/6_final.gds
	rm -rf $(ECO4_BUILD)/timing
	@mkdir -p $(ECO4_BUILD)/timing
	awk '$$1 == "tap" { print $$3 }' eco/eco4/layout_nets.txt > $(ECO4_BUILD)/timing/taps.txt
	@for layout in before after; do \
		def=$(ECO3_RESULTS)/6_final.def; [ $$layout = after ] && def=$(ECO4_RESULTS)/6_final.def; \
		LAYOUT=$$def SPEF=$(ECO4_BUILD)/timing/$$layout.spef PLATFORM_DIR=$(PLATFORM_DIR) \
			$(STA_RUN) eco/eco3/extract.tcl > $(ECO4_BUILD)/timing/$${layout}_extract.log 2>&1 \
			|| { tail -3 $(ECO4_BUILD)/timing/$${layout}_extract.log; echo "FAIL extraction of $$layout"; exit 1; }; \
	done
	@pids=""; \
	for layout in before after; do \
		def=$(ECO3_RESULTS)/6_final.def; [ $$layout = after ] && def=$(ECO4_RESULTS)/6_final.def; \
		for corner in slow fast; do \
			LAYOUT=$$def SPEF=$(ECO4_BUILD)/timing/$$layout.spef CORNER=$$corner \
			WORK=$(ECO4_BUILD)/timing/$${layout}_$$corner OUT=$(ECO4_BUILD)/timing/$${layout}_$$corner.txt \
			TAPS=$(ECO4_BUILD)/timing/taps.txt SDC=$(ECO3_SDC_DIR)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
			FLOW_SCRIPTS=$(abspath flow) $(STA_RUN) eco/eco4/timing.tcl \
				> $(ECO4_BUILD)/timing/$${layout}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -3 $(ECO4_BUILD)/timing/*.log; echo "FAIL timing sessions"; exit 1; fi
	DATABASE=$(ECO4_DATABASE) OUT=$(ECO4_BUILD)/timing/places.txt $(CHECK_PNR) eco/eco4/places.tcl \
		> $(ECO4_BUILD)/timing/places.log 2>&1 || { tail -3 $(ECO4_BUILD)/timing/places.log; exit 1; }
	$(PYTHON) eco/eco4/map_tables.py eco/eco4/spares.v eco/eco4/layout_nets.txt $(ECO4_BUILD)/timing \
		--out $(ECO4_MAP_TABLES)

# The spare netlist's fault: one input of the row and column combiner moved
# to another net, in a fault copy only.
.PHONY: fault-spare4-netlist
fault-spare4-netlist:
	@test "$(FAULT_COPY)" = yes || { echo "FAIL $@ edits eco/eco4/spares.v: run it in a fault copy with FAULT_COPY=yes"; exit 1; }
	sed -i 's/.B2(h_nonzero_buffered)/.B2(x_low_gated)/' eco/eco4/spares.v
	grep -q 'B2(x_low_gated)' eco/eco4/spares.v

# PICTURE
# The macros, the used spare cells and the wires of the changed nets of the
# ECO 4 layout, drawn into runs/eco4_map.png.
.PHONY: eco4-picture
eco4-picture: $(ECO4_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(ECO4_RESULTS)/6_final.def \
		CHANGED_NETS=$(ECO4_RESULTS)/eco4_changed_nets.txt IMAGE_FILE=runs/eco4_map.png IMAGE_RESOLUTION=0.2 \
		$(STA_RUN) eco/eco4/picture.tcl > $(ECO4_BUILD)/picture.log 2>&1 || { tail -5 $(ECO4_BUILD)/picture.log; exit 1; }
