source $::env(BANK_COMMON)/clock.tcl

# The tree builder would put the six memory clock gates on a macro tree of
# their own, clocked about 140 ps ahead of the registers that feed the
# memories. They come off the root until the register tree stands.
disconnect_macro_clock_gates

# An ICGx1 takes over 200 ps at the slow corner to drive a memory clock pin
# at the end of its channel, so each gate is sized up first.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::macro_clock_gates {
    [[ord::get_db_block] findInst [lindex $entry 0]] swapMaster $gate_master
}
