# The memory clock gates drive their macros on signal nets, so the gates are
# counted with the tree by their master.
proc frozen_cells {} {
    set block [ord::get_db_block]
    set frozen [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            dict set frozen [$inst getName] 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set frozen [[$iterm getInst] getName] 1
            }
        }
    }
    return $frozen
}

proc threshold {master step} {
    set order {R L SL}
    if {![regexp {^(.*)_(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set other ${stem}_[lindex $order $index]
    if {[[ord::get_db] findMaster $other] eq "NULL"} {
        return ""
    }
    return $other
}

proc swap_on_paths {kind step frozen_cells setup_floor} {
    set done [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $done $name] || [dict exists $frozen_cells $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
                continue
            }
            if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
                continue
            }
            set other [threshold $master $step]
            if {$other eq ""} {
                continue
            }
            replace_cell [$pin instance] $other
            dict set done $name 1
        }
    }
    return [dict keys $done]
}

proc swap_rounds {frozen_cells} {
    set swapped {}
    set swapped_setup 0
    set swapped_hold 0
    for {set round 1} {$round <= 10 && [sta::worst_slack_cmd max] < 0} {incr round} {
        set names [swap_on_paths max 1 $frozen_cells ""]
        lappend swapped {*}$names
        incr swapped_setup [llength $names]
        puts "rev_patch: swap round $round, [llength $names] cells faster, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
        if {[llength $names] == 0} {
            break
        }
    }
    for {set round 1} {$round <= 4 && [sta::worst_slack_cmd min] < 0} {incr round} {
        set names [swap_on_paths min -1 $frozen_cells 30]
        lappend swapped {*}$names
        incr swapped_hold [llength $names]
        puts "rev_patch: swap round $round, [llength $names] cells slower, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
        if {[llength $names] == 0} {
            break
        }
    }
    puts "rev_patch: $swapped_setup threshold swaps for setup and $swapped_hold for hold on the extraction"
    return $swapped
}
