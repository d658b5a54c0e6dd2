# LANE COUNTS
# The workload and bi16 runs at every lane count that the package accepts,
# each on a copy of the RTL in build/lanes/N with only LANES changed. Each
# runs twice, with the windows ahead of the descriptors and with both
# starting together (+together).
LANES_COUNTS ?= 2 3 4 5 6
LANES_RTL ?= rtl
LANES_BUILD ?= build/lanes

.PHONY: lanes-check
lanes-check:
	@SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) LANES_RTL=$(LANES_RTL) LANES_BUILD=$(LANES_BUILD) \
		tests/lanes/lanes_check.sh $(LANES_COUNTS)
