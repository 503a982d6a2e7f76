source $::env(SCRIPTS_DIR)/load.tcl

# One view a session: the LEF, or the Liberty of the one corner in CORNERS.
# With several corners loaded, every Liberty would get the slow corner's
# clock-to-output and hide hold misses at the top.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

if {$::env(BANK_VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fcp_bank.lef
    exit
}

# The parasitics go in before the constraints, which place the port budgets
# at the mean clock arrival, and again after them, since a load set later is
# timed wrongly until the SPEF is read again.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name fcp_bank_$corner -cell_name fcp_bank \
    $::env(RESULTS_DIR)/fcp_bank_$::env(BANK_VIEW).lib
report_checks -path_delay min_max -scenes $corner -format slack_only
