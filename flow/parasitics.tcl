# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The trees are routed on M5 and
# above, so we estimate them at M5's 19 ohm/um.
set_wire_rc -clock -layer M5
