# atu_top of release 3.4: the settings of release 3.1, with every register and clock gate that the
# 3.2 top also has placed where the 3.2 layout placed it. Only what differs is set here.
TOP_34_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_34_FLOW_DIR)/../top_31/config.mk

# Register places
# A top synthesized again spreads the flops behind each clock gate differently, and the gated
# trees grow with the spread: run r34-top-power had 342 leaf buffers below the gates against 303 in
# the 3.2 layout, and 0.108 mW more in the tree. The placer therefore starts from 3.2's registers,
# held until the rest is placed (REGISTER_PLACES, written by flow/top_34/register_list.tcl).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_34_FLOW_DIR)/register_places.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_34_FLOW_DIR)/register_release.tcl
