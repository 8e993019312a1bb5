# atu_top of release 3.1: the compact top on the 3.1 slices, with its M7 straps centred on the
# slices and hold closed on parasitics that agree with sign-off's. Only what differs is set here.

TOP_31_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_31_FLOW_DIR)/../top_compact/config.mk

# Power grid and pins
export PDN_TCL = $(TOP_31_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_31_FLOW_DIR)/pins.tcl

# Routed parasitics
# The trim and the final report extract as sign-off does (flow/common/extract_routed.tcl).
export ROUTED_EXTRACTION_TCL = $(REPO_DIR)/flow/common/extract_routed.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_31_FLOW_DIR)/final_report.tcl

# Routed trim
# With parasitics that agree with sign-off's, the repair needs no per-class hold uncertainty. Its
# hold margin is the goal's +5 ps plus the 3 ps that the two extractions may still differ by.
export HOLD_INPUT_UNCERTAINTY =
export HOLD_EXTRACTION_ALLOWANCE = 3

# The routed setup margin is what the flow must keep for sign-off to read the floor of +62.5 ps:
# the floor, the 5 ps by which the two extractions may differ, and the 0.87 ps by which the flow's
# session read the 3.0 top's setup better than sign-off's way at worst (run correlation), rounded
# up. SLVT cells go back to LVT where the worst path through them keeps the same margin.
export ROUTED_SETUP_MARGIN = 68.5
export VT_RECOVERY_FLOOR = 68.5
