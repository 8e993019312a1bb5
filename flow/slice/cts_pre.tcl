# Before the clock tree of atu_slice

# Clock wires
# The tree's trunks run on M5, whose resistance is well under the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins stay on the net as sinks of the register tree. Taken
# off and hung back on leaves or trunks after the tree, they came out 40 to
# 150 ps later than the registers around them, while as sinks they land
# within the registers' own spread.
