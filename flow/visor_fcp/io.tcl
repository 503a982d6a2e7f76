source $::env(TOP_FLOW)/query.tcl

# Pin slots on one edge: {position layer} on every step-th track of each layer
# between low and high, merged in order of position
proc edge_slots {layers low high step} {
    set block [ord::get_db_block]
    set slots {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set tracks [lsort -integer [$grid getGridX]]
        } else {
            set tracks [lsort -integer [$grid getGridY]]
        }
        set count 0
        foreach track $tracks {
            if {$track < $low || $track > $high} continue
            if {$count % $step == 0} {
                lappend slots [list $track $name]
            }
            incr count
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Places the pins in order on slots spread evenly over the edge
proc place_edge {edge pins layers low high steps} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach step $steps {
        set slots [edge_slots $layers $low $high $step]
        if {[llength $slots] >= [llength $pins]} break
    }
    if {[llength $slots] < [llength $pins]} {
        error "io.tcl: [llength $pins] pins do not fit on the $edge edge, which has [llength $slots] slots"
    }
    set placed {}
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {($i * [llength $slots]) / $count}]] position layer
        set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set bterm [lindex $pins $i]
        switch $edge {
            north { set location [list [microns $position] [microns [$die yMax]]]; set size [list $width 0.192] }
            west { set location [list 0 [microns $position]]; set size [list 0.192 $width] }
            east { set location [list [microns [$die xMax]] [microns $position]]; set size [list 0.192 $width] }
        }
        place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed [list [$bterm getName] $edge $layer {*}$location]
    }
    return $placed
}

proc ordered_bits {bases} {
    set bterms {}
    foreach base $bases {
        lappend bterms {*}[port_bits $base]
    }
    return $bterms
}

set block [ord::get_db_block]
set die [$block getDieArea]
set partition [partition_master]
set width [$partition getWidth]
set height [$partition getHeight]
set margin [microns_to_dbu 0.5]

# NORTH EDGE
# The wide ports run west to east in the order of the data flow: the key of
# the header above the west half of the spine, the descriptors in and out over
# the window memories, and the updates above the east half. Each group's bits
# run from bit 0 upwards, so each bus comes down the spine as one band.
set north_pins {}
lappend north_pins {*}[ordered_bits {hdr_valid hdr_ready}]
set header [port_bits hdr_data]
set descriptor [port_bits dsc_data]
lappend north_pins {*}[lrange $header 0 319]
lappend north_pins {*}[lrange $header 320 383]
lappend north_pins {*}[lrange $descriptor 0 63]
lappend north_pins {*}[lrange $header 384 447]
lappend north_pins {*}[lrange $descriptor 64 149]
lappend north_pins {*}[ordered_bits {dsc_valid dsc_ready upd_valid upd_ready upd_data}]

# The spine's pins sit at two-track pitch on the three vertical layers.
set spine_low [expr {$width + $margin}]
set spine_high [expr {[$die xMax] - $width - $margin}]
set order [place_edge north $north_pins {M3 M5 M7} $spine_low $spine_high {2}]

# WEST AND EAST EDGES
# Clocks, resets, test, scan and ring use the horizontal channel between the
# partition rows, with the core clock at its middle. The context-cache ports
# use the channel's east end.
set west_pins [ordered_bits {
    scan_in rst_n scan_en test_mode
    clk
    ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data scan_out
}]
set east_pins [ordered_bits {ccr_valid ccr_data ccr_credit cca_valid cca_data}]

set channel_low [expr {$height + $margin}]
set channel_high [expr {[$die yMax] - $height - $margin}]
lappend order {*}[place_edge west $west_pins {M4 M6} $channel_low $channel_high {2 1}]
lappend order {*}[place_edge east $east_pins {M4 M6} $channel_low $channel_high {2 1}]

# EVERY PORT PLACED
set signal_ports [expr {[llength [$block getBTerms]] - [llength [supply_bterms]]}]
if {[llength $order] != $signal_ports} {
    error "io.tcl: [llength $order] pins placed, the netlist has $signal_ports signal ports"
}

# PIN ORDER RECORD
set record [open $::env(REPORTS_DIR)/pin_order.tsv w]
puts $record "pin\tedge\tlayer\tx_um\ty_um"
foreach row $order {
    puts $record [join $row "\t"]
}
close $record
