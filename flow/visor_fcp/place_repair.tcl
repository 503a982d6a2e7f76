source $::env(TOP_FLOW)/report.tcl

# The flow's detailed placement step sources the platform's wire values
# after loading the design, so the fitted estimate is set again here.
source $::env(LAYER_PARASITICS_FILE)

# The constraints that the flow writes after the floorplan lack the crossing
# exceptions, which name registers by clock. The committed constraints are
# read again, so that repair leaves the crossings alone.
read_sdc $::env(TOP_SDC)

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks would call for buffers on
# paths that the tree itself changes.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage placement
