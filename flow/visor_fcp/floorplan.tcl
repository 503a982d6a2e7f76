source $::env(TOP_FLOW)/query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set partition [partition_master]
set width [microns [$partition getWidth]]
set height [microns [$partition getHeight]]
set spine [expr {$die_width - 2 * $width}]
set channel [expr {$die_height - 2 * $height}]

# PARTITIONS
# Two rows and two columns around the spine. Each partition's port edge, its
# west edge in its own frame, faces the spine, and its south-west corner (the
# lookup, response and clock pins) lies nearest the die centre.
set east [expr {$width + $spine}]
set north [expr {$height + $channel}]
set quadrants [dict create \
    0 [list 0 $north MY] \
    1 [list $east $north R0] \
    2 [list 0 0 R180] \
    3 [list $east 0 MX]]

# place_macro snaps a partition so that its pins sit on the top's tracks. One
# that the snap takes past the die edge goes one M4 track back inside.
set step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
dict for {bank inst} [partitions] {
    lassign [dict get $quadrants $bank] x y orientation
    for {set try 0} {$try < 4} {incr try} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        $inst setPlacementStatus UNPLACED
        if {[$box yMax] > [$die yMax]} {
            set y [expr {$y - $step}]
        } elseif {[$box xMax] > [$die xMax]} {
            set x [expr {$x - $step}]
        } else {
            break
        }
    }
    if {[$box yMax] > [$die yMax] || [$box xMax] > [$die xMax]} {
        error "floorplan.tcl: u_bank$bank does not fit inside the die"
    }
    $inst setPlacementStatus FIRM
}

# WINDOW MEMORIES
# The window memories stand in the spine's north part below the descriptor
# pins. The two descriptor halves (the low one mirrored, pins east) face each
# other across a channel for their write and read logic. The lookup memory
# stands under the high half with its pins
# facing the spine's centre. The sides stay open for wires from the north
# pins to the partitions' upper pins. The memories block M1 to M4, so the M3
# pin wires above them jog around them in a free band under the pins. A band
# of 4 um left the global route of the top with about 12,000 gcells of
# overflow under the pins, hence 24 um.
set memories [window_memories]
set master [[dict get $memories descriptor_low] getMaster]
set memory_width [microns [$master getWidth]]
set memory_height [microns [$master getHeight]]
set side 4.0
set top_margin 24.0
set row_gap 2.0

set west_x [expr {$width + $side}]
set east_x [expr {$width + $spine - $side - $memory_width}]
set upper_y [expr {$die_height - $top_margin - $memory_height}]
set lower_y [expr {$upper_y - $row_gap - $memory_height}]

place_macro -macro_name [[dict get $memories descriptor_low] getName] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [[dict get $memories descriptor_high] getName] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [[dict get $memories lookup] getName] -location [list $east_x $lower_y] -orientation R0

dict for {name inst} $memories {
    $inst setPlacementStatus FIRM
}

# EDGE ROWS
# The outer rails of the top and bottom rows would lie on the die edge, where
# the straps' vias cannot reach them, so those rows stay empty. The second row
# from the top goes too. Its VDD rail runs 0.27 um below the north pins, and
# pdngen leaves it one via stack across the whole spine, so the input buffers
# in that row drew their current along the M1 and M2 rails (104 mV of drop).
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    if {[$box yMax] + $row_height >= [$die yMax] || [$box yMin] == [$die yMin]} {
        odb::dbRow_destroy $row
    }
}

# TRACKER REGION
# Off by default. In run 13 the region stood against the spine's east edge,
# beside the east partitions' lookup and insert pins, and the global route
# overflowed there (2,790 gcells after 20 iterations, 10,143 after 25).
if {$::env(TRACKER_REGION)} {
    source $::env(TOP_FLOW)/tracker_region.tcl
}
