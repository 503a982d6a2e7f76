source $::env(TOP_COMMON)/query.tcl

proc partition_master {} {
    set master [[ord::get_db] findMaster fcp_bank]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "partition_master: no block fcp_bank is loaded"
    }
    return $master
}

# Partitions by bank number, read from the instance names u_bank0 to u_bank3
proc partitions {} {
    set found {}
    foreach inst [instances_of fcp_bank] {
        if {![regexp {u_bank(\d)$} [$inst getName] -> bank]} {
            error "partitions: no bank number in [$inst getName]"
        }
        dict set found $bank $inst
    }
    if {[lsort [dict keys $found]] ne {0 1 2 3}} {
        error "partitions: expected banks 0 to 3, found [dict keys $found]"
    }
    return $found
}

# Window memories by role, read from the wrapper names: descriptor_low (A) and
# descriptor_high (B) hold the descriptor, lookup (C) the lookup result
proc window_memories {} {
    set found {}
    foreach inst [instances_of fakeregfile_128x64] {
        if {![regexp {u_(descriptor_low|descriptor_high|lookup)\W} [$inst getName] -> role]} {
            error "window_memories: no memory role in [$inst getName]"
        }
        dict set found $role $inst
    }
    if {[lsort [dict keys $found]] ne {descriptor_high descriptor_low lookup}} {
        error "window_memories: expected descriptor_low, descriptor_high and lookup, found [dict keys $found]"
    }
    return $found
}

proc microns_to_dbu {value} {
    return [ord::microns_to_dbu $value]
}
