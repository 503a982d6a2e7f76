set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# ESTIMATE AFTER THE GLOBAL ROUTE
# The detailed route reaches each load on a longer path than the global
# route's tree. On run 46 the extraction read the wire delay at 48,000 load
# pins of nets over 15 um at 1.35 times this stage's estimate, and at 1.46
# times on nets of 20 loads or more, so this stage takes the fitted layer
# and via resistance times 1.4.
set resistance_scale 1.4
set channel [open $::env(WIRE_RC_FILE)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(.*)$} $line -> kind name resistance rest]} {
        set_layer_rc -$kind $name -resistance [expr {$resistance * $resistance_scale}] {*}$rest
    }
}
close $channel

# The extraction of the routed top still reads setup worse than this stage's
# estimate, so the repair after the global route aims 25 ps above zero, and
# the ECO on the extraction takes the rest.
set ::env(SETUP_SLACK_MARGIN) 25

# A few gcells of overflow go on to detailed routing, which must clear
# them.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
