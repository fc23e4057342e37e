# Channelizer partition

export DESIGN_NAME = channelizer
export DESIGN_NICKNAME = channelizer
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
LEVEL_DIR := $(FLOW_DIR)/channelizer

# Sources and constraints
export VERILOG_FILES := $(shell $(FLOW_DIR)/common/rtl_closure.sh $(REPO_DIR)/rtl channelizer)
export FLOW_SDC ?= $(REPO_DIR)/constraints/channelizer_flow.sdc
export SDC_FILE = $(FLOW_SDC)

# Floorplan
export PARTITION_UTILIZATION = 53
export PARTITION_ASPECT = 1.2
export PARTITION_REPAIR_GROWTH = 1.12
# Margins of whole tracks and rows
export PARTITION_MARGINS = 10.08 11.34
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan_macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/floorplan_pins.tcl
export PDN_TCL = $(LEVEL_DIR)/floorplan_grid.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/floorplan_grid_post.tcl
export TAPCELL_TCL = $(COMMON_DIR)/floorplan_rows.tcl
export MACRO_HALO = 12

# TopMetal1 straps, drawn narrow for the via stacks and then widened, so that
# they carry the top's current across the cluster as well as the partition's
export STRAP_DRAWN_WIDTH = 3.0
export STRAP_WIDTH = 15.0

# Placement
export PLACE_DENSITY = 0.62

# Scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 4

# Macros in data-flow order, found by instance name
export MACRO_HISTORY = *history*u_macro
export MACRO_FFT_DELAY = *fft*u_macro
export MACRO_WEIGHT = *weight*u_macro
export FFT_DELAY_ROW = 0.3

# Pins, gathered at the east corner
export PINS_SOUTH = adc_sample*
export PINS_TEST = clk test_clk rst_n test_mode scan_*
export PIN_CORNER_OFFSET = 30
