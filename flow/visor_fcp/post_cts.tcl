source $::env(TOP_COMMON)/clock.tcl
source $::env(TOP_FLOW)/report.tcl

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# MEMORY CLOCKS
hang_macro_clock_gates BUFx12_ASAP7_75t_L 4
detailed_placement
estimate_parasitics -placement

# WIRE BUFFERS ON THE CLOCK NETS
# The tree builder buffers its long nets only after it has balanced the tree,
# so the registers behind such a buffer came 40 to 70 ps after the mean
# arrival. Each of these buffers is hung one level higher at a time, until
# its latest register arrives within 40 ps of the mean.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register clock pins below a clock net, through buffers, inverters and gates
proc clock_cone {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clock_cone [$output getNet]]
                }
            }
        } elseif {[$iterm isClocked]} {
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc fast_arrivals {pins} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set arrivals {}
    dict for {pin corners} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        if {$pins eq "all" || [dict exists $pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
            lappend arrivals [dict get $corners fast]
        }
    }
    return $arrivals
}

set arrivals [fast_arrivals all]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match wire* [$inst getName]]} continue
    set input [clock_input $inst]
    if {$input eq ""} continue
    set cone {}
    foreach pin [clock_cone [[$inst findITerm Y] getNet]] {
        dict set cone $pin 1
    }
    if {![dict size $cone]} continue
    for {set level 0} {$level < 3} {incr level} {
        # A wire buffer that feeds only memories and clock gates has no
        # register arrival of its own, and stays where the tree put it.
        set cone_arrivals [fast_arrivals $cone]
        if {![llength $cone_arrivals]} break
        set late [expr {([tcl::mathfunc::max {*}$cone_arrivals] - $register_mean) * 1e12}]
        set driver [clock_driver [$input getNet]]
        if {$late <= 40 || $driver eq "" || ![string match clkbuf_* [$driver getName]]} break
        set net [[clock_input $driver] getNet]
        puts "clock wire buffer [$inst getName]: [dict size $cone] registers, latest [format %.1f $late] ps late, hung on [$net getName]"
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
    }
}

# FAR CLOCK SINKS
# The tree can hang a lone register straight on a long net, and its clock pin
# then sees the whole wire's slew (the ring reset synchroniser's first stage,
# 90 um from its driver, read 92.9 ps against 60 ps at TT). Each register
# further than 40 um from its clock driver gets a buffer halfway along.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set far_limit [expr {40.0 * $um}]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    lassign [center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![$iterm isClocked] || [[$inst getMaster] isBlock]} continue
        lassign [center $inst] sink_x sink_y
        if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $far_limit} {
            lappend far_sinks [list $iterm [expr {($sink_x + $driver_x) / 2}] [expr {($sink_y + $driver_y) / 2}]]
        }
    }
}

set count 0
foreach entry $far_sinks {
    lassign $entry iterm x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "far clock sink $name on [[$iterm getNet] getName]: buffer at [format {%.1f %.1f} [expr {double($x) / $um}] [expr {double($y) / $um}]]"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
        -buffer_name far_clock_buffer_$count -net_name far_clock_net_$count
    incr count
}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage clock_tree
