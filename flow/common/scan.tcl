source [file join [file dirname [info script]] query.tcl]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# hold QN = !D in functional mode, and SDFH shifts QN = !SI, so chains invert.
# The pins differ, so the flop is created anew under its own name. Flops
# whose masters match one of the unscanned patterns stay as they are.
proc scan_swap_flops {enable_port {unscanned {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: no scan flop for $master_name"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        incr swapped
    }

    set left {}
    foreach inst [instances_of {DFF*}] {
        set master_name [[$inst getMaster] getName]
        set kept 0
        foreach pattern $unscanned {
            if {[string match $pattern $master_name]} {
                set kept 1
            }
        }
        if {!$kept} {
            lappend left $inst
        }
    }
    if {[llength $left]} {
        error "scan_swap_flops: [llength $left] flops without a scan twin, such as [[lindex $left 0] getName]"
    }
    puts "scan_swap_flops: $swapped flops swapped for scan flops"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port_net: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net that a scan input reaches, past the port buffer if there is one
proc scan_input_net {bterm} {
    set net [port_net [$bterm getName]]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

# The pin that carries a scan output off its tie cell: the port itself, or the
# input of the port buffer in front of it
proc scan_output_load {bterm} {
    set load $bterm
    set net [port_net [$bterm getName]]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $load
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
}

proc move_to_net {term net} {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    if {$old eq "NULL"} {
        return
    }

    # Remove the tie cell that drove the old net once nothing else reads it
    set readers 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    incr readers [llength [$old getBTerms]]
    if {$readers == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}

# A scan output that had no port buffer, since a tie cell drove it, gets one
# beside the last flop of its chain. Its functional loads then stay off the
# port. Returns the buffer's input.
proc scan_output_buffer {bterm chain last_flop cell} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_out_buffer_$chain]
    set net [odb::dbNet_create $block scan_out_buffer_${chain}_out]
    move_to_net $bterm $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# STITCH
# Flops are cut into horizontal bands of equal count, one band a chain. Each
# chain runs east through the lower half of its band and back west through the
# upper half, so that both of its ends lie near the west edge.
proc scan_stitch {input_base output_base max_length {port_buffer BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set inputs [port_bits $input_base]
    set outputs [port_bits $output_base]
    set chains [llength $inputs]

    set flops {}
    foreach inst [instances_of SDFH*] {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan_stitch: [llength $flops] flops need chains of $length, over $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half [expr {([llength $band] + 1) / 2}]
        set outward [lsort -integer -index 2 [lrange [lsort -integer -index 1 $band] 0 [expr {$half - 1}]]]
        set inward [lsort -integer -decreasing -index 2 [lrange [lsort -integer -index 1 $band] $half end]]
        set order [concat $outward $inward]

        set net [scan_input_net [lindex $inputs $chain]]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }
        set load [scan_output_load [lindex $outputs $chain]]
        if {$load eq [lindex $outputs $chain]} {
            set load [scan_output_buffer $load $chain [lindex $order end 0] $port_buffer]
        }
        move_to_net $load $net
        puts "scan_stitch: chain $chain holds [llength $order] flops"
    }
}

# CLOCK DOMAINS
# The clock port that reaches a flop, through buffers, inverters and clock gates
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set through NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set through [$driver findITerm $pin]
                break
            }
        }
        if {$through eq "NULL"} {
            break
        }
        set net [$through getNet]
    }
    error "flop_clock: no clock port reaches [$inst getName]"
}

# STITCH BY CLOCK
# Each clock's flops fill the chains that the layout gives it, a dict of
# clock port and chain numbers, in bands as scan_stitch cuts them. A
# synchronizer's second stage is taken out of the bands and put right after
# its first stage, so that the first stage feeds no other flop and ends no
# chain.
proc scan_stitch_clocks {input_base output_base max_length layout {port_buffer BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set inputs [port_bits $input_base]
    set outputs [port_bits $output_base]

    set domains {}
    foreach inst [instances_of SDFH*] {
        dict lappend domains [flop_clock $inst] $inst
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $layout $clock]} {
            error "scan_stitch_clocks: the layout has no chains for the flops on $clock"
        }
    }

    dict for {clock chains} $layout {
        if {![dict exists $domains $clock]} {
            error "scan_stitch_clocks: no flops on $clock"
        }

        # Synchronizer pairs by instance name
        set followers {}
        set second_stages {}
        foreach inst [dict get $domains $clock] {
            set name [$inst getName]
            if {[regsub {\.first_stage(\W|$)} $name {.q\1} second_name] == 0} {
                continue
            }
            set second [$block findInst $second_name]
            if {$second eq "NULL" || [lsearch -exact [dict get $domains $clock] $second] < 0} {
                error "scan_stitch_clocks: no second stage on $clock for $name"
            }
            dict set followers $name $second
            dict set second_stages $second_name 1
        }

        set flops {}
        foreach inst [dict get $domains $clock] {
            if {[dict exists $second_stages [$inst getName]]} continue
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        set total [llength [dict get $domains $clock]]
        set length [expr {($total + [llength $chains] - 1) / [llength $chains]}]
        if {$length > $max_length} {
            error "scan_stitch_clocks: $total flops on $clock need chains of $length, over $max_length"
        }

        # Bands hold whole pairs, and each ends where the running count
        # passes its share of the clock's flops.
        set flops [lsort -integer -index 1 $flops]
        set start 0
        set placed 0
        set index 0
        foreach chain $chains {
            incr index
            set share [expr {($total * $index + [llength $chains] - 1) / [llength $chains]}]
            set order {}
            while {$start < [llength $flops] && ($placed < $share || $index == [llength $chains])} {
                set entry [lindex $flops $start]
                lappend order $entry
                incr placed
                if {[dict exists $followers [[lindex $entry 0] getName]]} {
                    incr placed
                }
                incr start
            }
            set half [expr {([llength $order] + 1) / 2}]
            set outward [lsort -integer -index 2 [lrange $order 0 [expr {$half - 1}]]]
            set inward [lsort -integer -decreasing -index 2 [lrange $order $half end]]
            set chain_flops {}
            foreach entry [concat $outward $inward] {
                set inst [lindex $entry 0]
                lappend chain_flops $inst
                if {[dict exists $followers [$inst getName]]} {
                    lappend chain_flops [dict get $followers [$inst getName]]
                }
            }
            if {[llength $chain_flops] > $max_length} {
                error "scan_stitch_clocks: chain $chain holds [llength $chain_flops] flops, over $max_length"
            }
            if {![llength $chain_flops]} {
                error "scan_stitch_clocks: chain $chain on $clock has no flops"
            }

            set net [scan_input_net [lindex $inputs $chain]]
            foreach inst $chain_flops {
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $net
                }
            }
            set load [scan_output_load [lindex $outputs $chain]]
            if {$load eq [lindex $outputs $chain]} {
                set load [scan_output_buffer $load $chain [lindex $chain_flops end] $port_buffer]
            }
            move_to_net $load $net
            puts "scan_stitch_clocks: chain $chain on $clock holds [llength $chain_flops] flops"
        }
    }
}
