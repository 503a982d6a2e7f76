source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATION_DB) $::env(CORRELATION_SDC)

proc slack_line {label} {
    # OpenSTA's own commands return seconds.
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "CORRELATION %-24s setup WNS %8.1f ps  TNS %10.1f ps" $label $worst $total]
}

# PLATFORM ESTIMATE
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
slack_line "placement, platform"

# FITTED ESTIMATE
source $::env(WIRE_RC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
slack_line "placement, fitted"

# EXTRACTION
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CORRELATION_SPEF)
}
slack_line "extraction"
