source $::env(TOP_FLOW)/report.tcl

set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin net_name
    [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage clock_tree
