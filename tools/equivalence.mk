# EQUIVALENCE
# The layout netlists come from scripts/checks.mk, so the top Makefile
# includes this file after it. By default the last stage that has a database
# is proved.
EQ_BUILD := build/checks/eqcheck
EQ_RUN := $(EQ_BUILD)/run
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800
EQ_STAGE ?= $(or $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(FLOW_RESULTS)/$(CHECK_STAGE_FILE_$(stage)).odb),$(stage)))),synth)
EQ_NETLIST = $(if $(filter synth,$(EQ_STAGE)),$(SYNTH_NETLIST),$(CHECK_BUILD)/$(EQ_STAGE)/$(DESIGN).v)

EQ_LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_SRAM_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(EQ_LIBRARY_DIR)/$(macro).lib)
EQ_LIBERTY = $(sort $(foreach vt,LVT SLVT,$(wildcard $(EQ_LIBRARY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(EQ_SRAM_LIBERTY)
EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_LIBERTY_LIST = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(EQ_LIBERTY),'$(abspath $(lib))')))

.PHONY: equivalence

# HINTS
# Synthesis runs again with its inner stages kept and writes the hints. The
# netlist must equal the flow's byte for byte, or the hints describe another
# one. The flow's netlist is read, never made here, so the check cannot start
# a synthesis or make the layout look out of date.
EQ_HINTS = $(EQ_RUN)/in/hints/hints.lec

.PHONY: equivalence-hints
equivalence-hints:
	@test -f $(SYNTH_NETLIST) || { echo "FAIL no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	@if [ -f $(EQ_HINTS) ] && cmp -s $(EQ_BUILD)/synth/$(DESIGN).v $(SYNTH_NETLIST) \
		&& [ $(EQ_HINTS) -nt tools/synth.tcl ] && [ $(EQ_HINTS) -nt tools/eqcheck/synth_hints.tcl ]; then \
		echo "hints of $(SYNTH_NETLIST) are up to date"; exit 0; fi; \
	rm -rf $(EQ_BUILD)/synth $(EQ_BUILD)/stages $(EQ_RUN)/in/hints; \
	mkdir -p $(EQ_BUILD)/synth $(EQ_RUN)/in; \
	echo "synthesis with hints into $(EQ_BUILD)/synth"; \
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(EQ_BUILD)/synth PLATFORM_DIR=$(PLATFORM_DIR) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SRAM_MACROS="$(SRAM_MACROS)" \
	SYNTH_UNITS="$(SYNTH_UNITS)" TOOL_THREADS=$(EQ_THREADS) \
	EQ_STAGES=$(EQ_BUILD)/stages EQ_HINTS=$(EQ_RUN)/in/hints \
	$(GATESYN) tools/eqcheck/synth_hints.tcl > $(EQ_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(EQ_BUILD)/synth/synth.log; exit 1; }; \
	rm -rf $(EQ_BUILD)/stages; \
	cmp $(EQ_BUILD)/synth/$(DESIGN).v $(SYNTH_NETLIST) \
		|| { echo "FAIL synthesis with hints gave another netlist than $(SYNTH_NETLIST)"; exit 1; }

# REFERENCE
# The RTL as one flat module of word-level cells, without the scan outputs,
# which the RTL ties low and the layout stitches.
$(EQ_RUN)/in/ref.v: $(RTL_FILES)
	mkdir -p $(EQ_RUN)/in
	$(GATESYN) ref --top $(DESIGN) --lib $(EQ_LIBRARY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		$(foreach lib,$(EQ_SRAM_LIBERTY),--lib $(lib)) --remove-port scan_out --threads $(EQ_THREADS) \
		--findings $(EQ_RUN)/in/ref.findings -o $@ $(RTL_FILES) > $(EQ_RUN)/ref.out 2>&1 \
		|| { cat $(EQ_RUN)/ref.out; exit 1; }
	! grep -q '^stop' $(EQ_RUN)/in/ref.findings

# NETLIST
# A copy without the scan outputs, as the reference has none. EQ_RENAMES, a
# file of instance names and new names, renames registers in the copy.
.PHONY: equivalence-netlist
equivalence-netlist: $(if $(filter synth,$(EQ_STAGE)),,$(EQ_NETLIST))
	@test -f $(EQ_NETLIST) || { echo "FAIL no $(EQ_STAGE) netlist $(EQ_NETLIST)"; exit 1; }
	mkdir -p $(EQ_RUN)/in
	$(PYTHON) tools/eqcheck/remove_port.py $(EQ_NETLIST) $(EQ_RUN)/in/$(EQ_STAGE).v scan_out
	$(if $(EQ_RENAMES),$(PYTHON) tools/eqcheck/rename_instances.py $(EQ_RUN)/in/$(EQ_STAGE).v $(EQ_RENAMES))

# PROOF
# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder, with its inputs one folder below. Only exit 0 is a proof: 2 is no
# answer, which a real fault can give too.
equivalence: $(EQ_RUN)/in/ref.v equivalence-hints equivalence-netlist
	sed -e 's|@STAGE@|$(EQ_STAGE)|g' -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(EQ_THREADS)|' \
		-e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
		-e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" \
		tools/eqcheck/job.yaml > $(EQ_RUN)/$(EQ_STAGE).yaml
	@cd "$$(readlink -f $(EQ_RUN))" && $(EQCHECK) --config $(EQ_STAGE).yaml > $(EQ_STAGE).out 2>&1; \
	status=$$?; grep -h 'Verdict' $(EQ_STAGE).out || tail -5 $(EQ_STAGE).out; \
	if [ $$status -ne 0 ]; then echo "FAIL equivalence of the $(EQ_STAGE) netlist, exit $$status"; exit 1; fi; \
	echo "PASS equivalence of the $(EQ_STAGE) netlist"
