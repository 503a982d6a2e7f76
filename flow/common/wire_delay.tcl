source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WIRE_DELAY_DB) $::env(WIRE_DELAY_SDC)

# PARASITICS
# The global route's estimate is read as its stage reads it, with the hook
# that sets the layer values before the route.
if {$::env(WIRE_DELAY_SOURCE) eq "global_route"} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    estimate_parasitics -global_routing
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(WIRE_DELAY_SOURCE)
    }
}
set_propagated_clock [all_clocks]

# The timer builds its graph on the first report, which the property
# queries below need.
report_worst_slack -max -digits 1

# WIRE DELAY AT EACH LOAD
# Signal nets with a bounding box over 15 um, at the slow corner's latest
# rising arrival. A pin that no clock reaches reads an infinite arrival.
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set out [open $::env(WIRE_DELAY_OUT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$net getTermBBox]
    set span [expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
    if {$span < 15} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || $loads eq ""} {
        continue
    }
    set driver_arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    if {![timed $driver_arrival]} {
        continue
    }
    foreach load $loads {
        set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
        if {[timed $arrival]} {
            puts $out [format "%s %.1f %d %s %.2f" [$net getName] $span [llength $loads] [$load getName] [expr {$arrival - $driver_arrival}]]
        }
    }
}
close $out
