source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/report.tcl

# ROUTED TOP OF THE BASE
# The revision's partition views come in through BANK_VIEWS. Its abstract is
# the base's, which the make rule checks, so the database keeps its macro.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(TOP_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CONSTRAINTS
# The top's own wires are the base's, so its extraction serves every net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_stage rev_before

# WHAT THE VIEWS BREAK
# Only the partitions' timing views change, so only the paths that start at
# a partition or end at one of its inputs can change. The rest of the top
# reads on the flow's extraction as it did for the base, which passed
# sign-off, and is left alone.
set partitions [get_cells -filter "ref_name == fcp_bank" *]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]

proc worst_slack {corner min_max args} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set worst [expr {min($worst, [$path_end slack])}]
    }
    return $worst
}

proc violation_count {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    return [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
}

set setup_slack [expr {min([worst_slack slow max -from $partitions], [worst_slack slow max -to $partition_inputs])}]
set hold_slack [expr {min([worst_slack fast min -from $partitions], [worst_slack fast min -to $partition_inputs])}]
set slew_count [violation_count max_slew]
set capacitance_count [violation_count max_capacitance]
puts "rev_eco: paths at the partitions: setup [sta::format_time $setup_slack 1] ps at SS, hold [sta::format_time $hold_slack 1] ps at FF; $slew_count slew and $capacitance_count capacitance violations"

# A path that the views break stops the stage with its figures, since a
# repair confined to the partitions' paths is not written yet.
if {$setup_slack < 0 || $hold_slack < 0 || $slew_count > 0 || $capacitance_count > 0} {
    report_checks -path_delay max -corner slow -from $partitions -group_path_count 5 -format end
    report_checks -path_delay max -corner slow -to $partition_inputs -group_path_count 5 -format end
    report_checks -path_delay min -corner fast -from $partitions -group_path_count 5 -format end
    report_checks -path_delay min -corner fast -to $partition_inputs -group_path_count 5 -format end
    error "rev_eco.tcl: the revision's partition views break the top"
}

# UNCHANGED TOP
# Nothing breaks, so no cell changes: the database is written as read, with
# its fill.
puts "rev_eco: the revision's views break nothing, so no cell changes"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
