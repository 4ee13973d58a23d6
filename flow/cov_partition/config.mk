# Covariance partition flow settings

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
TECH_DIR := $(PROJECT_DIR)/flow/tech

export DESIGN_NAME = cov_partition
export DESIGN_NICKNAME = cov_partition
export PLATFORM = ihp-sg13g2

# Sources and constraints
# The RTL files are the ones that sign-off reads for this block
DESIGN_JSON = $(PROJECT_DIR)/designs/cov_partition.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files read from $(DESIGN_JSON))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_partition.func.sdc

# ORFS unsets SDC_FILE before the clock tree, so clock.tcl reads the constraints under this name
export FLOW_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/cov_partition.shift.sdc

# Corners, with the SRAM views in both
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Wire parasitics before routing, scaled for each corner as sign-off extracts
# them, with the top's flow (flow/tech/rc_corners.tcl)
export LAYER_PARASITICS_FILE = $(TECH_DIR)/rc_corners.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/resize.tcl
export POST_RESIZE_TCL = $(TECH_DIR)/after_repair.tcl

# Repair slew with a fifth in hand
# Sign-off's slow corner reads 12% more wire capacitance than the flow's
# nominal extraction, and two SRAM address pins came out 10.6% over their
# slew limit there while the flow saw none.
export SLEW_MARGIN = 20

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves as well as the logic.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the tree runs in clock.tcl, once the port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global route
# Repair and antenna repair run in route.tcl, with hold in both modes.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# Detailed route
# Its antenna checks and repair rounds work from 10% under each limit.
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/../tech/antenna_margin_on.tcl
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/../tech/antenna_margin_off.tcl

# Fill
# Decap cells break Metal1 spacing here, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
