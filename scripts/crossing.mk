# STATUS CROSSING
# The bench runs with a checker bound into the ring node, which fails when
# status_hold changes while the ring side can copy it. Sign-off's bench may
# not reach inside the design, so this runs as an own check. It uses
# SIMULATE of tools/tools.mk.
DESIGN_JSON ?= design.json
STATUS_BUILD ?= build/checks/crossing
STATUS_RUNS := "+test=reset_core +then=status_core" "+test=reset_ring +then=reset_both_config"

.PHONY: status-check
status-check:
	SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) tests/gating/run_with_checker.sh $(DESIGN_JSON) $(STATUS_BUILD) \
		tests/crossing/status_crossing_check.sv "status crossing" $(STATUS_RUNS)
