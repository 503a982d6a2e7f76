source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/report.tcl
source $::env(TOP_FLOW)/rev_swaps.tcl

# ROUTED REVISION
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed_db $::env(RESULTS_DIR)/6_1_fill.odb
read_db $routed_db
source $::env(LAYER_PARASITICS_FILE)
set frozen_cells [frozen_cells]

# EXTRACTION
# extract_parasitics rewrites the wires of the block that it reads, so it
# runs in a session of its own that writes no database.
set ::env(REV_EXTRACT_DB) $routed_db
set ::env(REV_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_1_fill.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(REV_EXTRACT_SCRIPT) >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REV_EXTRACT_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_stage rev_routed_last

# THRESHOLD SWAPS
set swapped [swap_rounds $frozen_cells]
report_stage rev_repaired
if {[llength $swapped] == 0} {
    exit
}

# CHANGE LIST
# Swapped cells that the list does not name yet join it. The database, its
# constraints and the list are written beside the stage's own and renamed
# over them together, so that a crash leaves the stage's files whole.
set listed [dict create]
set channel [open $::env(RESULTS_DIR)/changes.csv]
set text [read -nonewline $channel]
close $channel
foreach line [lrange [split $text \n] 1 end] {
    dict set listed [lindex [split $line ,] 0] 1
}
foreach name $swapped {
    set plain [string map {\\ {}} $name]
    if {![dict exists $listed $plain]} {
        append text "\n$plain,swapped,threshold swap on the extraction of the last route"
        dict set listed $plain 1
    }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_swapped.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_swapped.sdc
set channel [open $::env(RESULTS_DIR)/changes_swapped.csv w]
puts $channel $text
close $channel
file rename -force $::env(RESULTS_DIR)/6_1_swapped.odb $routed_db
file rename -force $::env(RESULTS_DIR)/6_1_swapped.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file rename -force $::env(RESULTS_DIR)/changes_swapped.csv $::env(RESULTS_DIR)/changes.csv
