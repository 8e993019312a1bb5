# atu_slice layout settings of the compact derivative (release 3.0), for OpenROAD-flow-scripts
#
# The 1.x slice's settings in a smaller outline with a macro placement of its own. Settings that
# the compact slice changes follow the include.

COMPACT_SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_SLICE_FLOW_DIR)/../slice/config.mk

export PLATFORM_DIR = $(REPO_DIR)/build/slice_compact/platform/asap7

# Floorplan
# 4,792 um2 of cells with their scan twins and 4,956 um2 of macros fill a core of
# 145.476 x 103.14 um (2,694 sites by 382 rows) to 65.0%. The core keeps 1.08 um to the die edge.
export DIE_AREA = 0 0 147.636 105.3
export CORE_AREA = 1.08 1.08 146.556 104.22
export MACRO_PLACEMENT_TCL = $(COMPACT_SLICE_FLOW_DIR)/macros.tcl

# Placement
# The free area between the macros is about half filled, so the placer's target density rises with
# the utilization.
export PLACE_DENSITY = 0.70

# Repair after the tree
# The compact slice's first routed layout held +8.8 ps at FF in the flow on ctx_data into
# context_word, the ends that read 11 ps worse at sign-off in the 900 MHz grade. The grade's repair,
# which times the registers that capture from an input port with 20 ps of hold uncertainty, serves
# here as it stands.
export POST_CTS_TCL = $(REPO_DIR)/flow/slice_g900/cts_post.tcl
export HOLD_INPUT_UNCERTAINTY = 20
