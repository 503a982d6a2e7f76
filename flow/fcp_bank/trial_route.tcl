source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A global route of the placement, for its overflow only; nothing is written
# back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/bank_trial_congestion.rpt -verbose
