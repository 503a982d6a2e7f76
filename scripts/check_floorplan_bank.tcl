read_db $::env(BANK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc judge {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS %-22s %s" $item $detail]
    } else {
        puts [format "FAIL %-22s %s" $item $detail]
        incr failures
    }
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# OUTLINE
# Four partitions, a spine of about 51 um and a channel of at most 12 um
# make the top's 2:1 die, and the partition stays within 28,700 um2.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
judge [expr {abs($die_width - 230.5) < 0.5 && abs($die_height - 122.04) < 0.5}] outline_size \
    [format "%.2f x %.2f um against 230.5 x 122.04" $die_width $die_height]
judge [expr {$die_area <= 28700.0}] outline \
    [format "%.0f um2 against at most 28,700 um2" $die_area]

# UTILIZATION
# The plan is 46% once routed. Placement lacks the clock tree and the hold
# buffers, which add 2 to 5 points, so it may stand up to 8 points lower.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend memories $inst
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {$utilization >= 38.0 && $utilization <= 48.0}] utilization \
    [format "%.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2), plan 46%%" \
        $utilization $cell_area $macro_area $core_area]

# MEMORIES
# One row of three pairs along the north edge of the core: slice 2 nearest the
# west edge, way 0 mirrored (pins east) west of way 1 (pins west).
set placed {}
foreach inst $memories {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        judge 0 memory_master "$name is [[$inst getMaster] getName]"
        continue
    }
    if {![regexp {way\D*(\d+)} $name -> way] || ![regexp {slice(\d+)} $name -> slice]} {
        judge 0 memory_name "$name names no way and slice"
        continue
    }
    dict set placed $slice $way $inst
}
judge [expr {[llength $memories] == 6}] memory_count "[llength $memories] memories, plan 6"

set expected_x_order {}
foreach slice {2 1 0} {
    foreach way {0 1} {
        if {![dict exists $placed $slice $way]} {
            judge 0 memory_missing "no memory for way $way of slice $slice"
            continue
        }
        set inst [dict get $placed $slice $way]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set want [expr {$way == 0 ? "MY" : "R0"}]
        judge [expr {$orient eq $want}] memory_orientation "slice $slice way $way is $orient, plan $want"
        judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] memory_status \
            "slice $slice way $way is [$inst getPlacementStatus]"
        judge [expr {abs([um [$box yMax]] - [um [$core yMax]]) < 1.0}] memory_row \
            [format "slice %d way %d top at %.2f um, core top %.2f" $slice $way [um [$box yMax]] [um [$core yMax]]]
        judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}] \
            memory_inside "slice $slice way $way inside the core"
        lappend expected_x_order [list $slice $way [$box xMin] [$box xMax]]
    }
}

set previous_right [$core xMin]
set port_column 0
foreach entry $expected_x_order {
    lassign $entry slice way left right
    if {$previous_right == [$core xMin]} {
        set port_column [um [expr {$left - [$core xMin]}]]
    }
    judge [expr {$left >= $previous_right}] memory_order "slice $slice way $way west edge at [um $left] um"
    if {$way == 1} {
        set channel [um [expr {$left - $previous_right}]]
        judge [expr {$channel >= 20.0}] memory_channel [format "slice %d channel %.2f um, at least 20" $slice $channel]
    }
    set previous_right $right
}
judge [expr {$port_column >= 40.0}] port_column [format "%.2f um west of the memories, at least 40" $port_column]

# KEEP-OUTS
# No cell within the 2 um halo of a memory, where the rows are cut.
set halo [ord::microns_to_dbu 1.99]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach memory $memories {
        set keep [$memory getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] memory_halo "$intruders cells inside a memory halo"

# PINS
# Signal pins on the west edge, within M1 to M6. Lookups, responses and the
# clock lie in the southern half, toward the die centre at the top.
set top_level [layer_number M6]
set off_edge 0
set too_high 0
set south_limit [expr {[$die yMin] + [$die dy] / 2}]
set south_miss {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [[$box getTechLayer] getName] 1
                continue
            }
            if {$level > $top_level} {
                incr too_high
            }
            if {[$box xMin] != [$die xMin]} {
                incr off_edge
            }
            if {([string match lk_* $name] || [string match rsp_* $name] || $name eq "clk") && [$box yMax] > $south_limit} {
                lappend south_miss $name
            }
        }
    }
}
judge [expr {$off_edge == 0}] pin_side "$off_edge signal pins off the west edge"
judge [expr {$too_high == 0}] pin_layers "$too_high signal pins above M6"
judge [expr {[llength $south_miss] == 0}] pin_south_west "[llength $south_miss] lookup, response or clock pins north of the middle [lrange $south_miss 0 3]"
judge [expr {[dict keys $supply_layers] eq {M6}}] supply_pins "supply pins on [dict keys $supply_layers], plan M6"

# ROUTING LAYERS
set settings [read [open $::env(BANK_CONFIG)]]
set max_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
judge [expr {$max_layer eq "M6"}] routing_setting "MAX_ROUTING_LAYER is '$max_layer', plan M6"

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
judge [expr {$high_wires == 0}] routing_layers "$high_wires wire shapes above M6"

# SCAN CHAINS
# Each chain starts at a scan_in bit and ends at the scan_out bit of the same
# number, through SDFH flops only, joined directly or through buffers.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc next_scan_hops {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
            return "[$cell getName]"
        }
        set input NULL
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        incr plain_flops
    }
}
judge [expr {$plain_flops == 0}] scan_flops "[dict size $scan_flops] scan flops, $plain_flops flops left out of scan"

set chains 0
set longest 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set end ""
    set broken ""
    set roots {}
    while {$net ne "NULL"} {
        set hops [next_scan_hops $net]
        if {[llength $hops] != 1} {
            set broken "[llength $hops] successors after $length flops"
            break
        }
        lassign [lindex $hops 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        set name [$target getName]
        if {[dict get $scan_flops $name]} {
            set broken "$name reached twice"
            break
        }
        dict set scan_flops $name 1
        dict set roots [clock_root $target] 1
        incr length
        set net [[$target findITerm QN] getNet]
    }
    set longest [expr {max($longest, $length)}]
    judge [expr {$broken eq "" && $end eq "scan_out\[$index\]"}] scan_chain_$index \
        "$length flops, ends at '$end' $broken"
    judge [expr {$length <= 800}] scan_length_$index "$length flops, at most 800"
    judge [expr {[dict keys $roots] eq {clk}}] scan_domain_$index "clocked from [dict keys $roots]"
}
set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
judge [expr {$chains == 8}] scan_chains "$chains chains, plan 8"
judge [expr {$unchained == 0}] scan_coverage "$unchained scan flops on no chain"

if {$failures} {
    puts "check_floorplan_bank: $failures checks failed"
    exit 1
}
puts "check_floorplan_bank: all checks passed"
