# atu_slice of release 3.1: the compact slice's outline, macros and pins, with hold closed on the
# routed layout. Settings that 3.1 changes follow the include.

SLICE_31_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE_31_FLOW_DIR)/../slice_compact/config.mk

# Repair after the tree
# Setup only, with the constraints' uncertainties. Hold is mended once, on the routed layout, where
# the delay cells are free: after the tree and after global routing it took 1,028 buffers in a trial
# layout, and once on the routed layout 36 buffers and 325 delay cells (run r31-slice-clock-power).
export POST_CTS_TCL = $(SLICE_31_FLOW_DIR)/cts_post.tcl
export HOLD_INPUT_UNCERTAINTY =
export ROUTED_HOLD_ONLY = 1
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_31_FLOW_DIR)/grt_pre.tcl

# Clock buffers behind the gates and ahead of the free-running registers go to LVT.
export GATED_CLOCK_VT = L
export LEAF_CLOCK_VT = L

# Hold repair on the routed layout
# The margin is the goal's +5 ps and the 3 ps by which the flow's parasitics may differ from
# sign-off's, rounded up to 10 ps: on a trial layout with this margin, sign-off read the worst end
# 1.0 ps under it. The top's flat timing reads the slice's ends as the slice alone does in the same
# timer (run flat-alone-hold), so the hierarchy adds nothing here.
export ROUTED_HOLD_TCL = $(SLICE_31_FLOW_DIR)/hold_routed.tcl
export ROUTED_HOLD_MARGIN = 10

# Routed parasitics
# The routed repair and the final report extract as sign-off does (flow/common/extract_routed.tcl).
export ROUTED_EXTRACTION_TCL = $(REPO_DIR)/flow/common/extract_routed.tcl
export PRE_FINAL_REPORT_TCL = $(REPO_DIR)/flow/common/extract_routed_hook.tcl
