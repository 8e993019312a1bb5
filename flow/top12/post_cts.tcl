# Setup repair after the clock tree

# The constraints count port delays from the mean clock arrival, which exists only once the tree is
# built, so we read them again before the timing repair that the clock tree step skips. Hold is
# mended once, on the extracted routes (clock_trim.tcl).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_timing_helper -setup
detailed_placement
