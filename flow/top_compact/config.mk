# atu_top of the compact derivative (release 3.0): the layout of release 1.3 (its clock pads,
# balanced gated trees, spare cells, scan order and routed repairs) on the compact slices, in a die of
# its own with its own power grid, and revision 3's synthesis. Only what differs is set here.

COMPACT_TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_TOP_FLOW_DIR)/../top13/config.mk

export PLATFORM_DIR = $(REPO_DIR)/build/slice_compact/platform/asap7

# Floorplan and power grid
export PRE_FLOORPLAN_TCL = $(COMPACT_TOP_FLOW_DIR)/die.tcl
export PDN_TCL = $(COMPACT_TOP_FLOW_DIR)/pdn.tcl
