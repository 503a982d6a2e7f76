set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# The extraction of the routed top read setup 65 ps worse than this stage's
# estimate (run 8), so the repair after the global route aims 25 ps above
# zero, and the ECO on the extraction takes the rest.
set ::env(SETUP_SLACK_MARGIN) 25

# A few gcells of overflow go on to detailed routing, which must clear
# them.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
