# Stage targets of the layout, included by the top Makefile after tools/tools.mk,
# which gives the tool commands PNR_FLOW and PNR_RUN.

DESIGN ?= fassaite_armc
FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
FLOORPLAN_INPUTS = flow/config.mk flow/rc.tcl flow/pin_order.txt flow/dont_use.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/regions.tcl flow/floorplan_report.tcl
PLACE_INPUTS = flow/config.mk flow/rc.tcl flow/scan_stitch.tcl flow/place.tcl flow/port_buffers.tcl flow/regions.tcl \
	flow/report.tcl
CTS_INPUTS = flow/config.mk flow/rc.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/scan_order.tcl flow/report.tcl
ROUTE_INPUTS = flow/config.mk flow/rc.tcl flow/global_route.tcl flow/route_report.tcl flow/report.tcl
FINAL_INPUTS = flow/config.mk flow/rc.tcl flow/final_report.tcl flow/report.tcl
VIEWS_DIR = build/views
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco
SIGNOFF_PARASITICS ?= build/signoff/timing/parasitics
ECO_NETS ?=

# STAGE FINGERPRINTS
# A stage's .sum file holds the hashes of its inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
# The .sum rule waits for the stage before, and the stage's own output depends
# on its .sum alone. Each make writes its own scratch copy, so two that run
# side by side (CI's steps) cannot remove each other's.
define fingerprint
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# FLOORPLAN
# Outline, rows, pins, macros, taps, power grid and the scan flop swap.
.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_BUILD)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call fingerprint,$(SYNTH_NETLIST) $(wildcard constraints/*.sdc) $(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_BUILD)/floorplan.sum
	@mkdir -p $(FLOW_RESULTS)
	rm -f $@ $(FLOW_RESULTS)/3_place.def
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SYNTH_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth do-floorplan

# PLACEMENT
# Global placement with scan stitching, repair, detailed placement and the
# placed report at the slow corner.
.PHONY: place
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_BUILD)/place.sum: $(FLOW_RESULTS)/2_floorplan.def FORCE
	$(call fingerprint,$(FLOW_RESULTS)/2_floorplan.def $(PLACE_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/3_place.def: $(FLOW_BUILD)/place.sum
	rm -f $@
	$(PNR_FLOW) do-place

# CLOCK TREE
# One tree from the clk pin, the SRAMs hung on it early, then the port budgets
# against the built tree, setup and hold repair at both corners.
.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_BUILD)/cts.sum: $(FLOW_RESULTS)/3_place.def FORCE
	$(call fingerprint,$(FLOW_RESULTS)/3_place.def $(wildcard constraints/*.sdc) $(CTS_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/4_cts.def: $(FLOW_BUILD)/cts.sum
	rm -f $@
	$(PNR_FLOW) do-cts

# ROUTING
# Global route with the flow's repairs on its parasitics, detailed route with
# the antenna check, and filler cells in every free site.
.PHONY: route
route: $(FLOW_RESULTS)/5_route.def

$(FLOW_BUILD)/route.sum: $(FLOW_RESULTS)/4_cts.def FORCE
	$(call fingerprint,$(FLOW_RESULTS)/4_cts.def $(wildcard constraints/*.sdc) $(ROUTE_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/5_route.def: $(FLOW_BUILD)/route.sum
	rm -f $@
	$(PNR_FLOW) do-route

# FINAL
# Extraction and the final report, final DEF and netlist, and the GDS merged
# with the cells' layouts.
.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_BUILD)/final.sum: $(FLOW_RESULTS)/5_route.def FORCE
	$(call fingerprint,$(FLOW_RESULTS)/5_route.def $(wildcard constraints/*.sdc) $(FINAL_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/6_final.gds: $(FLOW_BUILD)/final.sum
	rm -f $@ $(FLOW_RESULTS)/6_final.def
	$(PNR_FLOW) do-final do-gds

# VIEWS
# Hand-off views of the routed block. Each corner's session extracts the
# parasitics and writes its timing model, each mode's session writes its
# constraints, and a last session reads every view back. VIEWS_RUN, the
# RUN_NAME of the top Makefile, names the recorded run in the first line of
# the committed views and of the constraints.
VIEWS_RUN = $(RUN_NAME)
VIEWS_SDC_DIR ?= constraints
VIEWS_INPUTS = flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/pin_order.txt scripts/pin_summary.py
VIEWS_ENV = DESIGN_NAME=$(DESIGN) RESULTS_DIR=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: views
views: $(VIEWS_DIR)/pins.txt

$(FLOW_BUILD)/views.sum: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call fingerprint,$(addprefix $(FLOW_RESULTS)/6_final.,odb gds def v) $(wildcard $(VIEWS_SDC_DIR)/*.sdc) \
		$(VIEWS_INPUTS),$(PNR_VERSION) run $(VIEWS_RUN))

# The pin table is written last, once the views have been read back, so a
# failed check leaves no target behind.
$(VIEWS_DIR)/pins.txt: $(FLOW_BUILD)/views.sum
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/*
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp flow/pin_order.txt $(VIEWS_DIR)/$(DESIGN)_pin_order.txt
	for corner in slow fast; do \
		$(VIEWS_ENV) VIEW_CORNER=$$corner VIEWS_RUN=$(VIEWS_RUN) FUNC_SDC=$(VIEWS_SDC_DIR)/func.sdc \
		$(PNR_RUN) flow/views.tcl > $(FLOW_BUILD)/views_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_BUILD)/views_$$corner.log; echo "FAIL: views at the $$corner corner"; exit 1; }; \
	done
	for mode in func shift; do \
		$(VIEWS_ENV) VIEW_MODE=$$mode VIEWS_RUN=$(VIEWS_RUN) MODE_SDC=$(VIEWS_SDC_DIR)/$$mode.sdc \
		$(PNR_RUN) flow/views_sdc.tcl > $(FLOW_BUILD)/views_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_BUILD)/views_$$mode.log; echo "FAIL: constraints of mode $$mode"; exit 1; }; \
	done
	$(VIEWS_ENV) $(PNR_RUN) flow/views_check.tcl > $(FLOW_BUILD)/views_check.log 2>&1; \
	status=$$?; grep '^ok: \|^FAIL: ' $(FLOW_BUILD)/views_check.log; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(FLOW_BUILD)/views_check.log; then \
		echo "FAIL: views read back, see $(FLOW_BUILD)/views_check.log"; exit 1; fi
	$(PYTHON) scripts/pin_summary.py $(VIEWS_DIR)/$(DESIGN).lef $@.new && mv $@.new $@

# ECO
# One repair round on the routed layout against sign-off's parasitics, where
# they exist, rerouting only the nets it touched (and those of ECO_NETS). The
# flow's final report and GDS merge then run in the variant eco.
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(FLOW_BUILD)/eco.sum: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call fingerprint,$(FLOW_RESULTS)/6_final.def flow/eco.tcl flow/port_buffers.tcl flow/report.tcl $(wildcard constraints/*.sdc) \
		$(wildcard $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef) $(ECO_NETS),$(PNR_VERSION))

$(ECO_RESULTS)/6_final.gds: $(FLOW_BUILD)/eco.sum
	@mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/6_*
	$(PNR_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_FROM=$(abspath $(FLOW_RESULTS)) SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_PARASITICS)) \
		ECO_NETS=$(if $(ECO_NETS),$(abspath $(ECO_NETS)))
	$(PNR_FLOW) FLOW_VARIANT=eco do-6_report do-gds
