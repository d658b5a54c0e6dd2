# TOOL COMMANDS
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
POPPY := poppy
EQCHECK := eqcheck
SIMULATE := tools/simulate.sh
TOOL_THREADS ?= 8

DESIGN ?= fassaite_armc
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SRAM_MACROS := fakeram_256x128 fakeram7_64x256
SYNTH_UNITS := armc_expand armc_window_fill armc_cost_lane armc_sorter armc_result armc_ring

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth.sum: FORCE
	$(call fingerprint,$(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,$(shell $(GATESYN) --version) $(RTL_FILES) $(SYNTH_UNITS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SRAM_MACROS="$(SRAM_MACROS)" \
	SYNTH_UNITS="$(SYNTH_UNITS)" TOOL_THREADS=$(TOOL_THREADS) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# LAYOUT
# The stock flow runs every step on the place-and-route tool. Its do- targets
# redo a stage unconditionally; flow/flow.mk decides when that is needed.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)
PNR_RUN = $(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit
PNR_VERSION := $(shell $(LAYPNR) -version)

# TIMING OF THE ECO 3 SESSIONS
# OpenROAD's extractor and timer, which sign-off uses: the router's own were
# seen to differ from sign-off's by up to 9 ps on the worst paths of release
# 1.2 (the run record of ECO 3 has the table). OpenROAD reads the layout as
# DEF.
STA_THREADS ?= 4
STA_RUN = openroad -no_splash -no_init -threads $(STA_THREADS) -exit
STA_VERSION := $(shell openroad -version 2>/dev/null)
