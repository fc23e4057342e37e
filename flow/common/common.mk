# Settings shared by both levels

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPO_DIR := $(abspath $(FLOW_DIR)/..)
COMMON_DIR := $(FLOW_DIR)/common
export FLOW_DIR

export PLATFORM = ihp-sg13g2

# Kit SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/floorplan_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/floorplan_fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_scan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_ORIENTATIONS = R0 MX
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/floorplan_parasitics.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_global.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/detail_report.tcl

# Leave room for wires that the detailed router lays longer than the global
# router, such as those that go round an SRAM
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.12
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_repair.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Reports
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_timing.tcl

# Scan stitching
export SCAN_BAND = 40
export SCAN_NO_END = *u_first_stage
export SCAN_BUFFER = sg13g2_buf_2
