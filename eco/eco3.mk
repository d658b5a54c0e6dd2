ECO3_BUILD := build/eco3
ECO3_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco3
ECO3_SDC_DIR := $(ECO2_SDC_DIR)
ECO3_MODES := func shift
ECO3_QUOTAS := eco/eco3/quotas.txt
ECO3_TIMING_SCRIPTS := eco/eco3/timing.tcl eco/eco3/clock_leaves.tcl eco/eco3/port_registers.tcl \
	eco/eco3/leaves.tcl eco/eco3/extract.tcl

# TIMING SESSIONS
# Parasitics and timing of a routed layout as sign-off reads them: one
# extraction, then one session for each mode at the slow and the fast corner,
# side by side. $(1) is the DEF, $(2) the folder.
define eco3_leaf_sessions
	@mkdir -p $(2)
	LAYOUT=$(1) SPEF=$(2)/layout.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		$(STA_RUN) eco/eco3/extract.tcl > $(2)/extract.log 2>&1 || { tail -5 $(2)/extract.log; exit 1; }
	@pids=""; \
	for mode in $(ECO3_MODES); do \
		for corner in slow fast; do \
			LAYOUT=$(1) SPEF=$(2)/layout.spef CORNER=$$corner MODE=$$mode SDC=$(ECO3_SDC_DIR)/$$mode.sdc \
			WORK=$(2)/$${mode}_$$corner OUT=$(2)/$${mode}_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
			$(STA_RUN) eco/eco3/leaves.tcl > $(2)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -3 $(2)/*.log; echo "FAIL timing sessions in $(2)"; exit 1; fi
endef

# LEAVES OF RELEASE 1.2
# Every clock leaf of the routed release 1.2 layout with its gate chain and
# figures, and the open ones, which may take a spare flop.
ECO3_LEAVES := $(ECO3_BUILD)/leaves/open.txt

.PHONY: eco3-leaves
eco3-leaves: $(ECO3_LEAVES)

$(ECO3_BUILD)/leaves.sum: $(ECO2_RESULTS)/6_final.gds eco2-src FORCE
	$(call fingerprint,$(ECO2_RESULTS)/6_final.def $(ECO3_TIMING_SCRIPTS) eco/eco3/leaf_table.py \
		$(ECO3_SDC_DIR)/common.sdc $(ECO3_SDC_DIR)/func.sdc $(ECO3_SDC_DIR)/shift.sdc,$(STA_VERSION))

$(ECO3_LEAVES): $(ECO3_BUILD)/leaves.sum
	rm -rf $(ECO3_BUILD)/leaves
	$(call eco3_leaf_sessions,$(ECO2_RESULTS)/6_final.def,$(ECO3_BUILD)/leaves)
	$(PYTHON) eco/eco3/leaf_table.py $(foreach mode,$(ECO3_MODES),$(ECO3_BUILD)/leaves/$(mode)_slow.txt \
		$(ECO3_BUILD)/leaves/$(mode)_fast.txt) --out $@

# ECO 3
# The spare groups placed, tied, clocked and routed on the routed release 1.2
# database in one session, then the flow's final report and GDS merge in the
# flow variant eco3.
ECO3_INPUTS = eco/eco3/eco.tcl eco/eco3/clock_leaves.tcl eco/eco3/quotas.txt flow/regions.tcl flow/config.mk flow/rc.tcl
ECO3_RUN = $(PNR_FLOW) FLOW_VARIANT=eco3 run FLOW_SCRIPTS=$(abspath flow) ECO_SCRIPTS=$(abspath scripts) \
	FUNC_SDC=$(abspath $(ECO3_SDC_DIR)/func.sdc)

.PHONY: eco3
eco3: $(ECO3_RESULTS)/6_final.gds

ifeq ($(ECO1_NESTED),)
$(FLOW_BUILD)/eco3.sum: $(ECO2_RESULTS)/6_final.gds $(ECO3_LEAVES) FORCE
	$(call fingerprint,$(ECO2_RESULTS)/6_final.def $(ECO3_LEAVES) $(ECO3_INPUTS) $(ECO3_SDC_DIR)/common.sdc \
		$(ECO3_SDC_DIR)/func.sdc,$(PNR_VERSION))

$(ECO3_RESULTS)/6_final.gds: $(FLOW_BUILD)/eco3.sum
	@mkdir -p $(ECO3_RESULTS)
	rm -f $@ $(ECO3_RESULTS)/6_*
	$(ECO3_RUN) RUN_SCRIPT=$(abspath eco/eco3/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco3_spares \
		ECO_FROM=$(abspath $(ECO2_RESULTS)) ECO_LEAVES=$(abspath $(ECO3_LEAVES)) ECO_QUOTAS=$(abspath $(ECO3_QUOTAS))
	$(PNR_FLOW) FLOW_VARIANT=eco3 do-6_report do-gds
endif

# SPARE TABLE
# The groups as placed, and each spare flop's leaf timed again on the final
# layout: slew at SS at most 60 ps, and 1 ps of hold at FF and of setup at SS
# left. make signoff copies the table into runs/.
ECO3_TABLE := $(ECO3_BUILD)/spare_table.txt

.PHONY: eco3-table
eco3-table: eco2-src $(ECO3_RESULTS)/6_final.gds
	rm -rf $(ECO3_BUILD)/after
	$(call eco3_leaf_sessions,$(ECO3_RESULTS)/6_final.def,$(ECO3_BUILD)/after)
	$(PYTHON) eco/eco3/spare_table.py $(ECO3_RESULTS)/eco3_groups.txt $(ECO3_LEAVES) \
		$(foreach mode,$(ECO3_MODES),$(ECO3_BUILD)/after/$(mode)_slow.txt $(ECO3_BUILD)/after/$(mode)_fast.txt) \
		--out $(ECO3_TABLE)

# SPARE CHECK
# The groups read back from the final layout against the plan's rules and
# the quota of spare flops in each clock domain.
.PHONY: eco3-spare-check
eco3-spare-check:
	@mkdir -p $(ECO3_BUILD)/checks
	DATABASE=$(ECO3_RESULTS)/6_final.odb QUOTAS=$(ECO3_QUOTAS) $(CHECK_PNR) eco/eco3/spare_check.tcl \
		> $(ECO3_BUILD)/checks/spare_check.log 2>&1; status=$$?; \
	cat $(ECO3_BUILD)/checks/spare_check.log; exit $$status

# Damaged copies for the spare check's faults; each writes the final
# database in place and refuses to run outside a fault copy.
ECO3_FAULTS := remove_ring_group flop_below_enable floating_input
.PHONY: $(addprefix fault-spare-,$(ECO3_FAULTS))
$(addprefix fault-spare-,$(ECO3_FAULTS)): fault-spare-%:
	@test "$(FAULT_COPY)" = yes || { echo "FAIL $@ writes the ECO 3 database in place: run it in a fault copy with FAULT_COPY=yes"; exit 1; }
	DATABASE=$(ECO3_RESULTS)/6_final.odb FAULT_COPY=yes $(CHECK_PNR) tests/spares/$*.tcl

# VIEWS
ECO3_RUN_NAME ?= 20
ECO3_VIEWS := $(ECO3_BUILD)/views

.PHONY: eco3-views
eco3-views: eco2-src $(ECO3_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views -o $(ECO3_RESULTS)/6_final.gds ECO1_NESTED=1 \
		FLOW_RESULTS=$(ECO3_RESULTS) FLOW_BUILD=$(ECO3_BUILD)/flow VIEWS_DIR=$(ECO3_VIEWS) \
		VIEWS_SDC_DIR=$(ECO3_SDC_DIR) RUN_NAME=$(ECO3_RUN_NAME)

# OWN CHECKS AND EQUIVALENCE
# Release 1.2's checks on the ECO 3 database: the own checks, the clock
# report at SS, TT and FF, the SRAM gates and advance against release 1.1's
# measurement, window fill's gate; then the spare table and check.
ECO3_CHECK_VARS = ECO1_NESTED=1 CHECK_STAGE=final FLOW_RESULTS=$(ECO3_RESULTS) CHECK_BUILD=$(ECO3_BUILD)/checks \
	DESIGN_JSON=designs/fassaite_armc_eco2.json SYNTH_NETLIST=$(ECO1_SYNTH) RUN_NAME=$(ECO3_RUN_NAME) \
	CHECK_SDC_DIR=$(ECO3_SDC_DIR) CHECK_CORNERS="$(ECO2_CORNERS)"

.PHONY: eco3-checks eco3-clock-report eco3-gates eco3-macros eco3-equivalence
eco3-checks: eco2-src eco1-synth $(ECO3_RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO3_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco3-gates || status=1; \
	$(MAKE) --no-print-directory eco3-macros || status=1; \
	$(MAKE) --no-print-directory eco3-gate-check || status=1; \
	$(MAKE) --no-print-directory eco3-table || status=1; \
	$(MAKE) --no-print-directory eco3-spare-check || status=1; \
	exit $$status

# Window fill's gate check of release 1.2, in a folder of its own.
.PHONY: eco3-gate-check
eco3-gate-check: eco2-src
	SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) tests/gating/gate_check.sh designs/fassaite_armc_eco2.json \
		$(ECO3_BUILD)/checks/gate $(ECO2_GATE_RUNS)

eco3-clock-report: eco2-src
	$(MAKE) --no-print-directory clock-report $(ECO3_CHECK_VARS)

eco3-gates: eco2-src
	@rm -f $(ECO3_BUILD)/checks/final/clock_report_func_slow.log
	@$(MAKE) --no-print-directory clock-report $(ECO3_CHECK_VARS) CHECK_MODES=func CHECK_CORNERS=slow \
		> $(ECO3_BUILD)/gates_clock_report.log 2>&1 || true
	$(PYTHON) eco/eco2/compare_gates.py $(ECO2_MEASURE) $(ECO3_BUILD)/checks/final/clock_report_func_slow.log

eco3-macros:
	@mkdir -p $(ECO3_BUILD)/checks/macros
	@for corner in slow fast; do \
		STAGE=final MODE=func CORNER=$$corner SDC=$(ECO3_SDC_DIR)/func.sdc FLOW_RESULTS=$(ECO3_RESULTS) \
		CHECK_DIR=$(ECO3_BUILD)/checks/macros/$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
		CHANGED_NETS=$(ECO3_RESULTS)/eco3_changed_nets.txt \
		$(CHECK_PNR) eco/eco2/measure.tcl > $(ECO3_BUILD)/checks/macros/$$corner.log 2>&1 \
			|| { tail -5 $(ECO3_BUILD)/checks/macros/$$corner.log; echo "FAIL measurement at $$corner"; exit 1; }; \
	done
	$(PYTHON) eco/eco2/macro_table.py $(ECO2_MEASURE) $(ECO3_BUILD)/checks/macros/slow.log \
		$(ECO3_BUILD)/checks/macros/fast.log $(ECO2_CHANGED_LIMIT) | tee $(ECO3_BUILD)/checks/macro_table.txt

eco3-equivalence: eco1-synth $(ECO3_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence $(ECO3_CHECK_VARS) EQ_STAGE=final \
		EQ_BUILD=$(ECO3_BUILD)/checks/equivalence RTL_FILES="$(ECO1_RTL_FILES)"

# TIMING AGAINST SIGN-OFF
# The worst 20 setup endpoints at SS and hold endpoints at FF of a sign-off
# run of release 1.2, timed in these sessions on the same layout; each must
# agree within 1 ps. SIGNOFF_TIMING is that run's timing folder.
SIGNOFF_TIMING ?= build/signoff/eco2_full/timing

.PHONY: eco3-correlation
eco3-correlation: eco2-src $(ECO2_RESULTS)/6_final.gds
	rm -rf $(ECO3_BUILD)/correlation
	@mkdir -p $(ECO3_BUILD)/correlation
	$(PYTHON) eco/eco3/correlate.py endpoints $(SIGNOFF_TIMING) $(ECO3_BUILD)/correlation
	LAYOUT=$(ECO2_RESULTS)/6_final.def SPEF=$(ECO3_BUILD)/correlation/layout.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		$(STA_RUN) eco/eco3/extract.tcl > $(ECO3_BUILD)/correlation/extract.log 2>&1
	@pids=""; \
	for mode in $(ECO3_MODES); do \
		for corner in slow fast; do \
			LAYOUT=$(ECO2_RESULTS)/6_final.def SPEF=$(ECO3_BUILD)/correlation/layout.spef CORNER=$$corner MODE=$$mode \
			SDC=$(ECO3_SDC_DIR)/$$mode.sdc WORK=$(ECO3_BUILD)/correlation/$${mode}_$$corner \
			ENDPOINTS=$(ECO3_BUILD)/correlation/$${mode}_$$corner.endpoints \
			OUT=$(ECO3_BUILD)/correlation/$${mode}_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
			$(STA_RUN) eco/eco3/correlate.tcl > $(ECO3_BUILD)/correlation/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(PYTHON) eco/eco3/correlate.py compare $(SIGNOFF_TIMING) $(ECO3_BUILD)/correlation | tee $(ECO3_BUILD)/correlation/table.txt

# CLOCK SPREAD
# The pair of sinks behind sign-off's clock skew figure (the spread of the
# clock's sink arrivals at SS), from a sign-off run's timing facts; and the
# insertion delay at SS of every clk sink of the ECO 3 layout by its kind of
# gate chain, with the timer's own worst skew, on the spare table's
# parasitics.
.PHONY: eco3-skew eco3-insertion
eco3-skew:
	$(PYTHON) eco/eco3/skew_pair.py $(SIGNOFF_TIMING)

eco3-insertion:
	@test -f $(ECO3_BUILD)/after/layout.spef || { echo "FAIL no parasitics of the ECO 3 layout: run make eco3-table"; exit 1; }
	LAYOUT=$(ECO3_RESULTS)/6_final.def SPEF=$(ECO3_BUILD)/after/layout.spef CORNER=slow MODE=func \
		SDC=$(ECO3_SDC_DIR)/func.sdc WORK=$(ECO3_BUILD)/insertion PLATFORM_DIR=$(PLATFORM_DIR) \
		$(STA_RUN) eco/eco3/skew.tcl > $(ECO3_BUILD)/insertion.log 2>&1 || { tail -5 $(ECO3_BUILD)/insertion.log; exit 1; }
	@grep -A6 '^Clock clk' $(ECO3_BUILD)/insertion.log; grep '^insertion\|^sink' $(ECO3_BUILD)/insertion.log
