source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# TRIAL GLOBAL ROUTE
# The placed top is routed globally once, without repair, to see whether the
# channel and the spine hold their wires.
source $::env(FASTROUTE_TCL)

# The clock nets have no tree yet, so their sinks are taken off for this
# route, which is not written back.
foreach port {clk ring_clk} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        $iterm disconnect
    }
}
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt

gui::show "source $::env(TOP_FLOW)/congestion_image.tcl" false
