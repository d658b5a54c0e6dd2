source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5 (19 ohm/um), where the tree is routed, not at
# the platform's 51 ohm/um for all clock wires.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis of
# the final report. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
