# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a figure of the lowest layers. Our routed clock nets
# run mostly on M3 to M7, so we estimate them with M5.
set_wire_rc -clock -layer M5
