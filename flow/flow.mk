# Stage targets of the layout, included by the top Makefile after tools/tools.mk,
# which gives the tool commands PNR_FLOW and PNR_RUN.

DESIGN ?= fassaite_armc
FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
FLOORPLAN_INPUTS = flow/config.mk flow/pin_order.txt flow/dont_use.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/regions.tcl flow/floorplan_report.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/place.tcl flow/regions.tcl

# STAGE FINGERPRINTS
# A stage's .sum file holds the hashes of its inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
define fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# FLOORPLAN
# Outline, rows, pins, macros, taps, power grid and the scan flop swap.
.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_BUILD)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call fingerprint,$(SYNTH_NETLIST) $(wildcard constraints/*.sdc) $(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_BUILD)/floorplan.sum $(SYNTH_NETLIST)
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

$(FLOW_RESULTS)/3_place.def: $(FLOW_BUILD)/place.sum $(FLOW_RESULTS)/2_floorplan.def
	rm -f $@
	$(PNR_FLOW) do-place
