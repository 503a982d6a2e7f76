source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is built on M5,
# which has 19, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5
