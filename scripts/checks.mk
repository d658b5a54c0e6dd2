# OWN CHECKS
# These use PNR_RUN and SIMULATE of tools/tools.mk and FLOW_RESULTS of
# flow/flow.mk, so the top Makefile includes this file after both.
# The stage checked: place, cts, route or final
CHECK_STAGE ?= place
CHECK_THREADS ?= 4
CHECK_BUILD := build/checks
CHECK_DIR = $(CHECK_BUILD)/$(CHECK_STAGE)
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow typical fast
CHECK_SDC_DIR ?= constraints
RESET_STAGES ?= rtl synth
DESIGN_JSON ?= design.json
OWN_CHECKS := vt-share stage-balance dup-table clock-report scan-shift reset-sim

CHECK_STAGE_FILE_place := 3_place
CHECK_STAGE_FILE_cts := 4_cts
CHECK_STAGE_FILE_route := 5_route
CHECK_STAGE_FILE_final := 6_final
CHECK_STAGES := place cts route final
ifeq ($(filter $(CHECK_STAGE),$(CHECK_STAGES)),)
$(error CHECK_STAGE must be one of $(CHECK_STAGES))
endif

# The simulator runs the scan and reset benches in four states, through
# SIMULATE of tools/tools.mk.

# The checks run on the place-and-route tool with their own thread count.
# They only read the flow's results: no check depends on a target of the flow,
# so running one never redoes a layout stage.
CHECK_PNR = $(subst -threads $(TOOL_THREADS),-threads $(CHECK_THREADS),$(PNR_RUN))
CHECK_RUN = STAGE=$(CHECK_STAGE) CHECK_DIR=$(CHECK_DIR) FLOW_RESULTS=$(FLOW_RESULTS) SDC_DIR=$(CHECK_SDC_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR)

# Logs the whole output of a check, shows it, and keeps its exit status.
# $(1) is the log's name, $(2) the command.
define logged
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECK_DIR)/$(1).log; exit $$status
endef

.PHONY: own-checks $(OWN_CHECKS)

# VIEWS OF A LAYOUT STAGE
# The stage's DEF and a netlist without physical cells, written from its
# database for the simulations and the equivalence check.
define stage_views
$(CHECK_BUILD)/$(1)/$(DESIGN).v $(CHECK_BUILD)/$(1)/$(DESIGN).def &: $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(1)).odb scripts/write_views.tcl
	@mkdir -p $(CHECK_BUILD)/$(1)
	STAGE=$(1) CHECK_DIR=$(CHECK_BUILD)/$(1) FLOW_RESULTS=$(FLOW_RESULTS) $$(CHECK_PNR) scripts/write_views.tcl \
		> $(CHECK_BUILD)/$(1)/views.log 2>&1 || { tail -5 $(CHECK_BUILD)/$(1)/views.log; exit 1; }
endef
$(foreach stage,$(CHECK_STAGES),$(eval $(call stage_views,$(stage))))

# SLVT SHARE
# From the DEF written from the stage's database.
vt-share: $(CHECK_DIR)/$(DESIGN).def
	$(call logged,vt_share,$(PYTHON) scripts/vt_share.py $<)

# TIMING TABLES
stage-balance: $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(CHECK_STAGE)).odb
	$(call logged,stage_balance,$(CHECK_RUN) scripts/stage_balance.tcl)

# The table goes to dup_table.txt beside the log; make signoff commits the
# final stage's as runs/dup_table.txt.
dup-table: $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(CHECK_STAGE)).odb
	$(call logged,dup_table,TABLE_FILE=$(CHECK_DIR)/dup_table.txt RUN_NAME=$(RUN_NAME) $(CHECK_RUN) scripts/dup_table.tcl)

# One run for each mode and corner; every run is reported before the result.
clock-report: $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(CHECK_STAGE)).odb
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			log=$(CHECK_DIR)/clock_report_$${mode}_$${corner}.log; \
			MODE=$$mode CORNER=$$corner $(CHECK_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
			cat $$log; \
		done; \
	done; \
	exit $$status

# SIMULATIONS
scan-shift: $(CHECK_DIR)/$(DESIGN).v
	$(call logged,scan_shift_run,SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) CHECK_BUILD=$(CHECK_BUILD) scripts/scan_shift.sh $(CHECK_STAGE) $<)

reset-sim:
	@status=0; \
	for stage in $(RESET_STAGES); do \
		SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) CHECK_BUILD=$(CHECK_BUILD) DESIGN_JSON=$(DESIGN_JSON) \
		SYNTH_NETLIST=$(SYNTH_NETLIST) scripts/reset_sim.sh $$stage || status=1; \
	done; \
	exit $$status

# ALL
# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# FAULT COPIES
# These damage the stage's database and write it back in place, so they are
# meant only for the copies in which sign-off plants the faults of the own
# checks, and they refuse to run without FAULT_COPY=yes.
FAULT_DATABASE = $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(CHECK_STAGE)).odb
FAULT_GUARD = @test "$(FAULT_COPY)" = yes || { echo "FAIL $@ writes $< in place: run it in a fault copy with FAULT_COPY=yes"; exit 1; }
.PHONY: fault-slow-stage fault-slow-register fault-overloaded-copy

# Lane 0 stage 4 on the weakest twins of its cells, for stage-balance
fault-slow-stage: $(FAULT_DATABASE)
	$(FAULT_GUARD)
	$(call logged,fault_slow_stage,DATABASE=$< $(CHECK_RUN) tests/faults/slow_stage.tcl)

# Three delay buffers ahead of one register of lane 1 stage 2, for stage-balance
fault-slow-register: $(FAULT_DATABASE)
	$(FAULT_GUARD)
	$(call logged,fault_slow_register,DATABASE=$< $(CHECK_RUN) tests/faults/slow_register.tcl)

# One register copy driving the loads of a sibling too, for dup-table
fault-overloaded-copy: $(FAULT_DATABASE)
	$(FAULT_GUARD)
	$(call logged,fault_overloaded_copy,DATABASE=$< $(CHECK_RUN) tests/faults/overloaded_copy.tcl)

# WINDOW FILL'S GROUP GATE
# The bench runs with a check bound in that window fill's gated clock never
# rises while its queue and template are idle. Sign-off's bench may not reach
# inside the design, so this runs as an own check.
GATE_RUNS := workload bi16 classes slots rows ring reset_core reset_ring straddle

.PHONY: gate-check rtl-checks
gate-check:
	SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) tests/gating/gate_check.sh $(DESIGN_JSON) $(CHECK_BUILD)/gate $(GATE_RUNS)

# RTL CHECKS
# The gate check, the status crossing check and the lane sweep, each run,
# and the target fails if any of them failed.
rtl-checks:
	@failed=""; \
	for check in gate-check status-check lanes-check; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL RTL checks:$$failed"; exit 1; fi; \
	echo "PASS RTL checks"
