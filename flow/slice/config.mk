# atu_slice layout settings for OpenROAD-flow-scripts

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = atu_slice
export DESIGN_NICKNAME = atu_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(REPO_DIR)/build/slice/platform/asap7
export NUM_CORES = 8

# Design
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv) $(wildcard $(REPO_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(REPO_DIR)/constraints/atu_slice.sdc
export SCAN_EN_FREE = 1

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The typical corner serves only the abstract's third timing view.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets this list after reading us, so we override it. Flops
# without a scan twin are barred so that every register can take one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*

# Floorplan
# With 24 walker entries, synthesis gives 4,256 um2 of cells, and 4,792 um2
# once the flops take their scan twins at the floorplan. Beside 4,956 um2 of
# macros (by their LEF), a core of 162.54 x 115.29 um holds them at 52%. The
# core keeps 1.08 um to the die edge, where the pins are.
export DIE_AREA = 0 0 164.7 117.45
export CORE_AREA = 1.08 1.08 163.62 116.37
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree, routing and finishing
include $(SLICE_FLOW_DIR)/cts.mk
include $(SLICE_FLOW_DIR)/route.mk
