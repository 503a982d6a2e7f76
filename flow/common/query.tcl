# Ports of one name, a scalar or the bits of a bus from bit 0 up
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $bterm]
        } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
            lappend bits [list $index $bterm]
        }
    }
    if {![llength $bits]} {
        error "port_bits: no port $base"
    }
    set bterms {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend bterms [lindex $bit 1]
    }
    return $bterms
}

proc supply_bterms {} {
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend bterms $bterm
        }
    }
    return $bterms
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Table memories by way and slice, read from their hierarchical names
proc table_memories {} {
    set memories {}
    foreach inst [instances_of fakeram_256x128] {
        set name [$inst getName]
        if {![regexp {way\D*(\d+)} $name -> way] || ![regexp {slice(\d+)} $name -> slice]} {
            error "table_memories: no way or slice in the name $name"
        }
        if {[dict exists $memories $slice $way]} {
            error "table_memories: two memories for way $way of slice $slice"
        }
        dict set memories $slice $way $inst
    }
    return $memories
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
