export DESIGN_NAME = fassaite_armc
export DESIGN_NICKNAME = fassaite_armc
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
# Registers and clock buffers come from the first Vt named (LVT).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The platform bars the scan flops and clock gates that the design holds, and
# would overwrite a plain assignment. Flops without a scan twin and SLVT
# registers stay barred through every repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* \
                                 *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# FLOORPLAN
# Synthesis gives 16,802 um2 of cells beside 19,814 um2 of macros, so a core
# of 58,120 um2 holds them at 63%. Die 171.99 x 343.98 um (west edge exactly
# twice the north edge), core inset by 4 rows (1.08 um) on every side:
# 169.83 x 341.82 um, 1,266 rows of 0.27 um, 63.1% full at synthesis.
export DIE_AREA = 0 0 171.99 343.98
export CORE_AREA = 1.08 1.08 170.91 342.90
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros are placed by script, so the macro placer finds none left to place.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_report.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 16

# CLOCK TREE
# LVT buffers only, aiming at 60 ps on register clock pins at the slow corner,
# which keeps them well inside the sign-off limit at the typical one. The SRAMs
# leave the tree before it is built and join it again 80 ps early.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SRAM_CLOCK_ADVANCE = 80
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/route_report.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
