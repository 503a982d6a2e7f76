source $::env(PLATFORM_DIR)/setRC.tcl

# FITTED WIRE ESTIMATE
# The platform's values read 20 to 29% less capacitance than the extraction
# on the top's long vertical nets. Layer values and the placement estimate
# are fitted to the extraction of each level's last routed database.
source $::env(WIRE_RC_FILE)

# The platform estimates clock wires at 51 ohm/um. The tree is built on M5,
# which has 19, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5
