read_db $::env(HANDOFF_ODB)

# Fill, tap and decap cells have no signal pin and stay out of the netlist, as
# in the flow's own 6_final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
