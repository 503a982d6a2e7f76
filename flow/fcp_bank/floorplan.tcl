source $::env(BANK_COMMON)/query.tcl

# TABLE MEMORIES
# The six memories stand in one row along the north edge of the core, as one
# pair for each slice. Way 0 of a pair is mirrored so that its pins face east,
# way 1 faces west, and the slice's compare logic sits in the channel between
# them. Slice 2, whose read data also carries the context, valid and parity
# bits for the merge, is nearest the port column on the west edge.
set memories [table_memories]
if {[lsort [dict keys $memories]] ne {0 1 2}} {
    error "floorplan.tcl: expected slices 0 to 2, found [dict keys $memories]"
}
dict for {slice ways} $memories {
    if {[lsort [dict keys $ways]] ne {0 1}} {
        error "floorplan.tcl: this floorplan holds two ways, slice $slice has [dict keys $ways]"
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[dict get $memories 0 0] getMaster]
set memory_width [microns [$master getWidth]]
set memory_height [microns [$master getHeight]]

# Each channel is 28 um, which leaves 24 um of rows inside the 2 um halos for
# the compare logic, the write data flops and about five hold buffers on each
# memory input. The pairs fill the core from its east edge, and the port
# column keeps the rest (about 44 um).
set channel 28.0
set pair_width [expr {2 * $memory_width + $channel}]
set row_y [expr {[microns [$core yMax]] - $memory_height}]

foreach slice {0 1 2} {
    set pair_x [expr {[microns [$core xMax]] - ($slice + 1) * $pair_width}]
    set way0 [dict get $memories $slice 0]
    set way1 [dict get $memories $slice 1]

    place_macro -macro_name [$way0 getName] -location [list $pair_x $row_y] -orientation MY
    place_macro -macro_name [$way1 getName] -location [list [expr {$pair_x + $memory_width + $channel}] $row_y] -orientation R0

    $way0 setPlacementStatus FIRM
    $way1 setPlacementStatus FIRM
}
