# atu_top of the 900 MHz grade (release 2.0): the layout of release 1.3 (its clock pads, balanced
# gated trees, spare cells, scan order and routed repairs) with core_clk at 1,111 ps, the grade
# slice's views and revision 3's synthesis for the grade. Only what differs is set here.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../top13/config.mk

export PLATFORM_DIR = $(REPO_DIR)/build/slice_g900/platform/asap7

# core_clk at 1,111 ps
export SDC_FILE = $(REPO_DIR)/constraints/atu_top_g900.sdc

# SLVT cells go back to LVT where the worst path through them keeps this setup slack (ps) at SS.
# Release 1.3 kept 240 ps, above its goals of +150 ps at the top; the grade's worst path is about
# +48 ps by the spine crossing's budget, so 100 ps keeps every recovered path clear of it.
export VT_RECOVERY_FLOOR = 100

# Setup on the routed layout
# The trim repairs setup on the extracted routes up to this margin (200 ps in release 1.3, above its
# goal of +150 ps). At 1,111 ps the crossing leaves about +48 ps, so the margin is 60 ps: repairs then
# reach the spine's worst paths and stop there.
export ROUTED_SETUP_MARGIN = 60
