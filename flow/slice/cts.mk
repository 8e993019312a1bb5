# atu_slice clock tree settings

# Tree
# The tree is built from the strongest low-Vt buffers under a skew bound.
# A register clock pin must see at most 60 ps of slew at the typical
# corner, and the tree aims at that at the slow one.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12f_ASAP7_75t_SL -max_skew 25 -max_slew 60 -apply_ndr root_only

# Repair after the tree
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it stands, and our repair replaces the flow's.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(REPO_DIR)/constraints/atu_slice.sdc

# Hold inside a block reads 4 to 6 ps worse in flat timing of the top than
# alone, and the extracted slice reads up to 5 ps worse than the flow's
# estimate, so repair aims at 15 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
