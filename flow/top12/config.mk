# atu_top of release 1.2: the layout of release 1.0 with its clock, hold repair and spare cells
# changed. Only what differs is set here.

TOP12_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP12_FLOW_DIR)/../top/config.mk

# Spare cells
# Groups along the spine are placed once global placement has spread the logic, and before the
# detailed placer legalises everything.
export POST_GLOBAL_PLACE_TCL = $(TOP12_FLOW_DIR)/spares.tcl

# Clock tree
export PRE_CTS_TCL = $(TOP12_FLOW_DIR)/clock_tree.tcl

# Hold repair
# With the gated trees balanced, a positive margin pads few ends more than a margin of 0 would.
export HOLD_SLACK_MARGIN = 5
# Repair after the tree
# Setup is repaired first with the platform's delay cells barred, as everywhere else, and hold
# after it with them free.
export POST_CTS_TCL = $(TOP12_FLOW_DIR)/post_cts.tcl
