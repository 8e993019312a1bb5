# atu_slice layout settings of the 900 MHz grade (release 2.0), for OpenROAD-flow-scripts
#
# The 1.x slice's settings with the grade's constraints, a platform copy and build folder of its own.
# Settings that the grade changes follow the include, each with its reason.

G900_SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(G900_SLICE_FLOW_DIR)/../slice/config.mk

export PLATFORM_DIR = $(REPO_DIR)/build/slice_g900/platform/asap7

# core_clk at 1,111 ps
export SDC_FILE = $(REPO_DIR)/constraints/atu_slice_g900.sdc
export SLICE_SDC = $(REPO_DIR)/constraints/atu_slice_g900.sdc

# Repair after the tree, with the input ports' hold uncertainty (flow/slice_g900/cts_post.tcl)
export POST_CTS_TCL = $(G900_SLICE_FLOW_DIR)/cts_post.tcl
export HOLD_INPUT_UNCERTAINTY = 20
