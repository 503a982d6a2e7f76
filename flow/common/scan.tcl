source $::env(BANK_COMMON)/query.tcl

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# hold QN = !D in functional mode, and SDFH shifts QN = !SI, so chains invert.
# The pins differ, so the flop is created anew under its own name.
proc scan_swap_flops {enable_port} {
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

    set left [instances_of {DFF*}]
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

# STITCH
# Flops are cut into horizontal bands of equal count, one band a chain. Each
# chain runs east through the lower half of its band and back west through the
# upper half, so that both of its ends lie near the west edge.
proc scan_stitch {input_base output_base max_length} {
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
        move_to_net [scan_output_load [lindex $outputs $chain]] $net
        puts "scan_stitch: chain $chain holds [llength $order] flops"
    }
}
