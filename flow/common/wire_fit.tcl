source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# UNIT ESTIMATES
# With 1 fF/um in one direction and nothing in the other, each net's
# estimated capacitance is its Steiner length in that direction.
set tiny 1e-9
set_wire_rc -signal -h_resistance $tiny -h_capacitance 1.0 -v_resistance $tiny -v_capacitance $tiny
set_wire_rc -clock -h_resistance $tiny -h_capacitance 1.0 -v_resistance $tiny -v_capacitance $tiny
estimate_parasitics -placement -spef_file $::env(WIRE_FIT_H_SPEF)

set_wire_rc -signal -h_resistance $tiny -h_capacitance $tiny -v_resistance $tiny -v_capacitance 1.0
set_wire_rc -clock -h_resistance $tiny -h_capacitance $tiny -v_resistance $tiny -v_capacitance 1.0
estimate_parasitics -placement -spef_file $::env(WIRE_FIT_V_SPEF)
