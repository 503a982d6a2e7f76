source $::env(TOP_FLOW)/report.tcl

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks would call for buffers on
# paths that the tree itself changes.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage placement
