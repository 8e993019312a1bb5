# atu_top with the eight slices placed from their abstract

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = atu_top
export DESIGN_NICKNAME = atu_top
export PLATFORM = asap7
export PLATFORM_DIR = $(REPO_DIR)/build/slice/platform/asap7
export NUM_CORES = 8
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# Design
export SDC_FILE = $(REPO_DIR)/constraints/atu_top.sdc
export TOP_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Slice views
SLICE_VIEWS ?= $(REPO_DIR)/build/slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/atu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/atu_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/atu_slice.gds

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/atu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/atu_slice_fast.lib

# The platform sets this list after reading us, so we override it. Flops without a scan twin
# are barred so that every register can take one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/port_regions.tcl
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock trunk and H-tree nets reach no register, so this range holds them alone: M6 and M7 have
# the lowest resistance below the supply mesh.
export MIN_CLK_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Placement
# The spine holds the top's cells at about 15%. A low density spreads the response queues, which
# the placer otherwise packs between columns 1 and 2 until the spine's horizontal tracks overflow.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Wire estimates
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# Clock tree and repair
# The clock script builds the whole tree ahead of the flow's tree step, which then keeps it.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# The hold repair pads every end that meets hold by less than the margin, about 2,500 buffers more
# at 5 ps. Just under 0 it mends the ends that fail, and those still come out 5 ps clear.
export HOLD_SLACK_MARGIN = -1
export SETUP_SLACK_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
