ECO4_SPARES := eco/eco4/spares.v
ECO4_QUOTAS := eco/eco4/quotas.txt
ECO4_DATABASE = $(ECO4_RESULTS)/6_final.odb
ECO4_CHECKS = $(ECO4_BUILD)/checks
ECO3_SPARE_RECORD := runs/spare_table.txt

# SPARE TABLE
# Each used spare cell with its function in the spare netlist's names and
# the layout net it drives, and each group's unused flops by clock domain.
ECO4_TABLE = $(ECO4_BUILD)/spare_table.txt

.PHONY: eco4-table
eco4-table:
	@mkdir -p $(ECO4_CHECKS)
	DATABASE=$(ECO4_DATABASE) OUT=$(ECO4_CHECKS)/spare_cells.txt $(CHECK_PNR) eco/eco4/spare_cells.tcl \
		> $(ECO4_CHECKS)/spare_cells.log 2>&1 || { tail -5 $(ECO4_CHECKS)/spare_cells.log; echo "FAIL spare table: no cell listing"; exit 1; }
	$(PYTHON) eco/eco4/spare_table.py $(ECO4_SPARES) eco/eco4/layout_nets.txt $(ECO4_CHECKS)/spare_cells.txt \
		--out $(ECO4_TABLE)

# SPARE CHECK
# Unused cells against release 1.3's rules and the quota of unused spare
# flops in each clock domain, used cells as ordinary logic. The spare
# netlist names the used cells, and release 1.3's spare table gives the leaf
# that each used flop must keep.
.PHONY: eco4-spare-check
eco4-spare-check:
	@mkdir -p $(ECO4_CHECKS)
	DATABASE=$(ECO4_DATABASE) QUOTAS=$(ECO4_QUOTAS) SPARES=$(ECO4_SPARES) RELEASE_TABLE=$(ECO3_SPARE_RECORD) \
		$(CHECK_PNR) eco/eco4/spare_check.tcl > $(ECO4_CHECKS)/spare_check.log 2>&1; status=$$?; \
	cat $(ECO4_CHECKS)/spare_check.log; exit $$status

# Damaged copies for the spare check's faults; each writes the final
# database in place and refuses to run outside a fault copy.
ECO4_FAULTS := remove_ring_group flop_below_enable floating_input used_floating_input
.PHONY: $(addprefix fault-spare4-,$(ECO4_FAULTS))
$(addprefix fault-spare4-,$(ECO4_FAULTS)): fault-spare4-%:
	@test "$(FAULT_COPY)" = yes || { echo "FAIL $@ writes the ECO 4 database in place: run it in a fault copy with FAULT_COPY=yes"; exit 1; }
	DATABASE=$(ECO4_DATABASE) FAULT_COPY=yes $(CHECK_PNR) tests/spares_eco4/$*.tcl
