# Jacksmelt top level

export DESIGN_NAME = jacksmelt
export DESIGN_NICKNAME = jacksmelt
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
LEVEL_DIR := $(FLOW_DIR)/jacksmelt

# Partition views, placement-stage or final
PARTITION_VIEWS ?= $(REPO_DIR)/build/flow/channelizer/abstract_place
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/channelizer.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/channelizer_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/channelizer_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/channelizer_typ.lib
# The partition's layout after its ECO, for the merge of the top's GDS
PARTITION_GDS ?= $(REPO_DIR)/build/flow/channelizer/eco/results/6_final.gds
export ADDITIONAL_GDS += $(PARTITION_GDS)

# Sources and constraints
# The partition is a hardened block, read as its Liberty cell
export VERILOG_FILES := $(shell $(FLOW_DIR)/common/rtl_closure.sh $(REPO_DIR)/rtl jacksmelt channelizer)
export FLOW_SDC ?= $(REPO_DIR)/constraints/jacksmelt_flow.sdc
export SDC_FILE = $(FLOW_SDC)

# Floorplan: 3520.32 x 2642.22 um (4:3), whole sites across and whole rows up,
# with 20.16 um and 18.90 um margins. The die is 180 um wider and 144 um taller
# than first planned, because global routing overflowed in the 98 um band of
# fold logic under the fold RAMs (runs top-route-1 to top-route-3); with a
# 242 um band it converged (run top-route-4).
export DIE_AREA = 0 0 3520.32 2642.22
export CORE_AREA = 20.16 18.90 3500.16 2623.32
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan_keepout.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan_macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/floorplan_pins.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/floorplan_rows.tcl
export PDN_TCL = $(LEVEL_DIR)/floorplan_grid.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/floorplan_taps.tcl
export MACRO_HALO = 12
export MACRO_ORIENTATIONS = R0 MX MY

# Plan figures
export KEEP_OUT = 400
export PARTITION_MASTER = channelizer
export PARTITION_CHANNEL = 80
export PARTITION_EAST_GAP = 40
export PARTITION_SOUTH_GAP = 20
export FOLD_RAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export FOLD_RAM_GAP = 100
export COEF_RAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
export COEF_RAM_LIFT = 150

# Placement
# A higher target than the partition's keeps the fold logic near its RAMs on
# the larger die: detail placement went from -1.231 ns at 0.62 to -0.156 ns.
export PLACE_DENSITY = 0.72

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_nets.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl

# Scan, group 0
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 4
export SCAN_EXCLUDE = u_test_clocks.*

# Pins by edge
export PINS_ADC = adc_lane*
export PINS_CLOCK = clk
export PINS_STREAM = stream_*
export PINS_WEST = rst_n pps ring_*
export PINS_EAST = tck test_mode scan_*
export CLOCK_PIN_OFFSET = 40
export WEST_PIN_OFFSET = 100

# Grid: TopMetal1 upright, drawn narrow for the via stacks and widened after
# pdngen, TopMetal2 across, and TopMetal2 bands along the north and south edges
# that spread each tap's current. No strap is wider than the slit rule allows.
export TOP_STRAP_PITCH = 100.0
export TOP_STRAP_DRAWN_WIDTH = 10.0
export TOP_UPRIGHT_WIDTH = 30.0
export TOP_ACROSS_WIDTH = 30.0
export FLANK_GAP = 4.0
export BAND_STRAP_WIDTH = 20.0
export BAND_STRAPS = 2
export BAND_GAP = 5.0
export BAND_SPACING = 5.0
export EDGE_STRAP_WIDTH = 8.0
export TAP_WIDTH = 70.0
export TAP_FINGERS = 3
export TAP_FINGER_GAP = 5.0
export TAP_SPACING = 5.0
