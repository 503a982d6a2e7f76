source $::env(TOP_FLOW)/query.tcl

# The tree builder would put the window memories on a macro tree of their own,
# clocked apart from the registers that feed them. Their gated clocks are taken
# off until the register tree stands. The partitions stay on the tree.
set ::memory_clock_pins {}
foreach inst [instances_of fakeregfile_128x64] {
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off"
