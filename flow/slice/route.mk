# atu_slice routing and finishing settings

# Routing
# Signals stay on M2 to M6 (MAX_ROUTING_LAYER). Clock trunks take M4 to
# M6, near the M5 values that the tree was built with.
export MIN_CLK_ROUTING_LAYER = M4
