ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# PATCHED SOURCES
# The released RTL and bench, copied and patched; rtl/ and tb/ stay as
# released, so the 1.0 layout still builds from them.
.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

$(ECO1_BUILD)/src.sum: FORCE
	$(call fingerprint,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO1_PATCHES),eco1 sources)

$(ECO1_SRC)/patched: $(ECO1_BUILD)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The patched RTL through the flow's own synthesis, into its own folder.
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_SYNTH := $(ECO1_FLOW)/synth/$(DESIGN).v

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL_FILES)"

# ECO STAGE
# The cones of the changed registers, copied from the patched netlist into
# the routed release 1.0 database; the flow's final report and GDS merge then
# run in the variant eco1.
ECO1_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco1
ECO1_PLAN = $(ECO1_RESULTS)/eco1_plan.tcl
ECO1_INPUTS = eco/eco1/eco.tcl eco/eco1/cone_copy.py eco/eco1/registers.txt flow/report.tcl flow/config.mk \
	flow/rc.tcl $(wildcard constraints/*.sdc)

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.gds

# The views, checks and proof below run release 1.0's targets again with
# FLOW_RESULTS set to the ECO's folder, where this rule must not compete with
# the flow's own rule for the GDS.
ifeq ($(ECO1_NESTED),)
$(FLOW_BUILD)/eco1.sum: $(FLOW_RESULTS)/6_final.gds eco1-synth FORCE
	$(call fingerprint,$(FLOW_RESULTS)/6_final.def $(ECO1_SYNTH) $(SYNTH_NETLIST) $(ECO1_INPUTS),$(PNR_VERSION))

$(ECO1_RESULTS)/6_final.gds: $(FLOW_BUILD)/eco1.sum
	@mkdir -p $(ECO1_RESULTS)
	rm -f $@ $(ECO1_RESULTS)/6_*
	$(PYTHON) eco/eco1/cone_copy.py $(ECO1_SYNTH) eco/eco1/registers.txt $(SYNTH_NETLIST) $(ECO1_PLAN)
	$(PNR_FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/eco1/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
		ECO_FROM=$(abspath $(FLOW_RESULTS)) ECO_PLAN=$(abspath $(ECO1_PLAN)) FLOW_SCRIPTS=$(abspath flow)
	$(PNR_FLOW) FLOW_VARIANT=eco1 do-6_report do-gds
endif

# VIEWS
# The hand-off views of release 1.1, written from the ECO's database by the
# release 1.0 views target into their own folder.
ECO1_RUN_NAME ?= 13
ECO1_VIEWS := $(ECO1_BUILD)/views

.PHONY: eco1-views
eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views -o $(ECO1_RESULTS)/6_final.gds ECO1_NESTED=1 \
		FLOW_RESULTS=$(ECO1_RESULTS) FLOW_BUILD=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) RUN_NAME=$(ECO1_RUN_NAME)

# OWN CHECKS AND EQUIVALENCE
# The release 1.0 targets, run on the ECO's database, netlists and patched RTL.
ECO1_CHECK_VARS = ECO1_NESTED=1 CHECK_STAGE=final FLOW_RESULTS=$(ECO1_RESULTS) CHECK_BUILD=$(ECO1_BUILD)/checks \
	DESIGN_JSON=designs/fassaite_armc_eco1.json SYNTH_NETLIST=$(ECO1_SYNTH) RUN_NAME=$(ECO1_RUN_NAME)

.PHONY: eco1-checks eco1-equivalence
eco1-checks: eco1-synth $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS)

eco1-equivalence: eco1-synth $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence $(ECO1_CHECK_VARS) EQ_STAGE=final \
		EQ_BUILD=$(ECO1_BUILD)/checks/equivalence RTL_FILES="$(ECO1_RTL_FILES)"
