source $::env(SCRIPTS_DIR)/load.tcl

# One view a session: the LEF, or the Liberty of the one corner in CORNERS.
# With several corners loaded, every Liberty would get the slow corner's
# clock-to-output.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set views $::env(TRIAL_VIEWS)
file mkdir $views

if {$::env(TRIAL_VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/fcp_bank.lef
    exit
}

# The placed partition has no clock tree yet, so its clock stays ideal and
# the arcs leave out the insertion delay that the routed views carry. Wires
# are estimated from the placement after the constraints have set the loads.
read_sdc $::env(BANK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name fcp_bank_$corner -cell_name fcp_bank \
    $views/fcp_bank_$::env(TRIAL_VIEW).lib
report_checks -path_delay min_max -scenes $corner -format slack_only
