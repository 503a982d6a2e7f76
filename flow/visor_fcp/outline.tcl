source $::env(TOP_FLOW)/query.tcl

# DIE FROM THE PARTITION OUTLINE
# W = 2w + spine and H = 2h + channel. The spine is set by the north pin slots,
# and the channel is whatever makes the die 2:1.
set partition [partition_master]
set width [microns [$partition getWidth]]
set height [microns [$partition getHeight]]
set spine $::env(TOP_SPINE_WIDTH)

# The height is rounded up to an even number of rows, so that both die edges
# carry a ground rail that the straps reach, and the width, twice the height,
# holds whole sites. The spine and channel take up the rounding.
set site NULL
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row [expr {2 * [microns [$site getHeight]]}]
set minimum_channel [expr {(2 * $width + $spine) / 2.0 - 2 * $height}]
set die_height [expr {ceil((2 * $height + $minimum_channel) / $row - 1e-6) * $row}]
set die_width [expr {2 * $die_height}]
set channel [expr {$die_height - 2 * $height}]
set spine [expr {$die_width - 2 * $width}]
if {$channel < 2.0 || $channel > $::env(TOP_CHANNEL_LIMIT)} {
    error "outline.tcl: a [format %.3f $spine] um spine needs a channel of [format %.3f $channel] um for a 2:1 die"
}

set ::env(DIE_AREA) [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "Die [format %.3f $die_width] x [format %.3f $die_height] um, partition $width x $height um, spine [format %.3f $spine] um, channel [format %.3f $channel] um"
