source $::env(BANK_COMMON)/query.tcl

# PIN ORDER
# Every port sits on the west edge, which faces the spine. Responses, the clock
# and lookups come first from the south-west corner, which lies nearest the die
# centre once the top places this partition R0 in its north-east quadrant.
set pin_order {}
foreach base {
    rsp_valid rsp_hit rsp_slot rsp_context rsp_parity_error rsp_insert_credit
    clk
    lk_valid lk_slot lk_set lk_key
    rst_n
    ins_valid ins_sweep ins_parity_inject ins_set ins_context ins_key
    sts_sweeping sts_parity_errors
    test_mode scan_en scan_in scan_out
} {
    lappend pin_order {*}[port_bits $base]
}

set block [ord::get_db_block]
if {[llength $pin_order] != [llength [$block getBTerms]] - [llength [supply_bterms]]} {
    error "io.tcl: the pin order names [llength $pin_order] ports, the netlist has others"
}

# PIN SLOTS
# Pins go on every third M4 track from the core's south edge, which leaves two
# free tracks between neighbours for the escape into the port column.
set layer [[ord::get_db_tech] findLayer M4]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
set core [$block getCoreArea]
set first [lsearch -bisect -integer $tracks [$core yMin]]
set step 3
set last [expr {$first + $step * ([llength $pin_order] - 1)}]
if {[lindex $tracks $last] eq "" || [lindex $tracks $last] > [$core yMax]} {
    error "io.tcl: [llength $pin_order] pins do not fit on the west edge at a step of $step tracks"
}

set index $first
foreach bterm $pin_order {
    set y [ord::dbu_to_microns [lindex $tracks $index]]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    incr index $step
}
