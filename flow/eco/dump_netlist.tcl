read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_DUMP_FILE) w]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $channel [list port [$bterm getName] [$bterm getIoType] $net_name [$bterm getSigType]]
}

foreach net [$block getNets] {
    puts $channel [list net [$net getName] [$net getSigType]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [list inst [$inst getName] [$master getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        puts $channel [list pin [$mterm getName] [$mterm getIoType] $net_name]
    }
}
close $channel
