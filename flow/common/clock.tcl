# Memory clock pins by instance and net, kept for the reconnection
proc disconnect_macro_clocks {pin} {
    set ::macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    puts "disconnect_macro_clocks: [llength $::macro_clock_pins] memory clock pins taken off"
}

proc reconnect_macro_clocks {pin} {
    set block [ord::get_db_block]
    foreach entry $::macro_clock_pins {
        lassign $entry inst_name net_name
        [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
    }
    puts "reconnect_macro_clocks: [llength $::macro_clock_pins] memory clock pins on their gates again"
}

# CLOCK GATES IN FRONT OF MACROS
# The tree builder puts clock gates on the macro tree with the macros, clocked
# well ahead of the registers. Gates whose output reaches a macro's clock pin
# are taken off the root here and hung on the register tree after it is built.
proc disconnect_macro_clock_gates {} {
    set ::macro_clock_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL" || ![gate_drives_macro $inst]} {
            continue
        }
        lappend ::macro_clock_gates [list [$inst getName] [$net getName]]
        $clock_pin disconnect
    }
    puts "disconnect_macro_clock_gates: [llength $::macro_clock_gates] gates taken off the root"
}

proc gate_drives_macro {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Each gate gets a clock buffer of its own beside it, and the buffer joins the
# register tree at the level, counted up from the leaf net of the nearest
# register, at which the macro behind the gate is clocked closest to the mean
# arrival of the registers at every corner. The memory pins sit at the far
# end of the channels, so a gate fed straight from a leaf net sees a slow
# edge and clocks its macro about 100 ps late.
proc hang_macro_clock_gates {buffer_master max_levels} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set drivers {}
    set index 0
    foreach entry $::macro_clock_gates {
        set gate [$block findInst [lindex $entry 0]]
        set driver [odb::dbInst_create $block $master macro_clock_driver_$index]
        set net [odb::dbNet_create $block macro_clock_driver_${index}_clk]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        [$gate findITerm CLK] connect $net
        $driver setLocation {*}[$gate getLocation]
        $driver setPlacementStatus PLACED
        lappend drivers [list $gate $driver [nearest_register_clock_net $gate]]
        incr index
    }

    set offsets {}
    for {set level 0} {$level <= $max_levels} {incr level} {
        foreach entry $drivers {
            lassign $entry gate driver net
            for {set up 0} {$up < $level} {incr up} {
                set net [driver_input_net $net]
            }
            set input [$driver findITerm A]
            $input disconnect
            $input connect $net
        }
        estimate_parasitics -placement
        set means [lindex [::clock_arrival::measure clk] 2]
        foreach entry $drivers {
            lassign $entry gate driver
            dict set offsets [$gate getName] $level [macro_clock_offset $gate $means]
        }
    }

    foreach entry $drivers {
        lassign $entry gate driver net
        set best 0
        dict for {level offset} [dict get $offsets [$gate getName]] {
            if {abs($offset) < abs([dict get $offsets [$gate getName] $best])} {
                set best $level
            }
        }
        for {set up 0} {$up < $best} {incr up} {
            set net [driver_input_net $net]
        }
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
        puts "hang_macro_clock_gates: [$gate getName] on [$net getName], $best levels above the leaf, offsets [dict get $offsets [$gate getName]] ps"
    }
    estimate_parasitics -placement
}

# The largest offset over the corners of the clock arrival at the macros
# behind a gate from the registers' mean arrival, in ps
proc macro_clock_offset {gate means} {
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals clk]} {
            error "macro_clock_offset: no clock reaches [$inst getName]"
        }
        dict for {corner time} [dict get $arrivals clk] {
            set offset [expr {($time - [dict get $means $corner]) * 1e12}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
    }
    return [format %.1f $worst]
}

proc nearest_register_clock_net {inst} {
    lassign [$inst getLocation] x y
    set nearest NULL
    set distance inf
    foreach other [[ord::get_db_block] getInsts] {
        set master [$other getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other_distance < $distance} {
            set distance $other_distance
            set nearest $clock_pin
        }
    }
    if {$nearest eq "NULL"} {
        error "nearest_register_clock_net: no clocked register near [$inst getName]"
    }
    return [$nearest getNet]
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    error "driver_input_net: [$net getName] has no buffer driver"
}
