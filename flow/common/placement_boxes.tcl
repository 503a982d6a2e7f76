read_db $::env(LAYOUT_ODB)

# One line per placed object: kind and box in microns
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind memory
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
        set kind buffer
    } elseif {[regexp {^(TAP|FILL|DECAP)} $name]} {
        continue
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
}
close $out
