source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/report.tcl

# ROUTED DATABASE
# The partition's final views come in through BANK_VIEWS.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(TOP_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
remove_fillers

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

set start [cell_state]
set pins [net_pins]

# CLOCK TREE, PARTITIONS AND MEMORIES
source $::env(TOP_FLOW)/rev_swaps.tcl
set frozen_cells [frozen_cells]

global_route -start_incremental

# FUNCTIONAL PATCH
# The patch names every cell, net and pin as odb holds them, and places each
# new cell among the cells that share its nets.
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "rev_patch.tcl: cannot create $name of $master"
    }
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    $cell setLocation [expr {int($x) / $site_width * $site_width}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "rev_patch.tcl: no cell $name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rev_patch.tcl: no pin $pin on $name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_port {name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect [$block findNet $net_name]
}

proc eco_remove {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "rev_patch.tcl: no cell $name to remove"
    }
    odb::dbInst_destroy $inst
}

source $::env(TOP_REV_PATCH)

# The clock tree keeps every pin it had, and gains only the new flops.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set now [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    foreach pin [dict get $pins [$net getName]] {
        if {$pin ni $now} {
            error "rev_patch.tcl: clock net [$net getName] lost $pin"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getName] ni [dict get $pins [$net getName]] && [dict exists $start [[$iterm getInst] getName]]} {
            error "rev_patch.tcl: clock net [$net getName] gained [$iterm getName] of a base cell"
        }
    }
}

# LONG BASE NETS
# A pin that the patch adds to a long base net behind a buffer takes the
# buffer's input net instead, up the chain while that net with the pin stays
# shorter, as in the partition's revision. The long net then keeps its pins
# and its routed wires.
set local_length 40000

proc driving_buffer {net start} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $start [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        return NULL
    }
    return NULL
}

proc span_with {net iterm} {
    set box [$net getTermBBox]
    set pin [$iterm getBBox]
    expr {max([$box xMax], [$pin xMax]) - min([$box xMin], [$pin xMin]) +
        max([$box yMax], [$pin yMax]) - min([$box yMin], [$pin yMin])}
}

set lifted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || ![dict exists $pins $name]} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $local_length} {
        continue
    }
    set before [dict get $pins $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getName] in $before} {
            continue
        }
        set target $net
        while {[set buffer [driving_buffer $target $start]] ne "NULL"} {
            set input [[$buffer findITerm A] getNet]
            if {$input eq "NULL" || [$input getSigType] ne "SIGNAL" || [span_with $input $iterm] >= [span_with $target $iterm]} {
                break
            }
            set target $input
        }
        if {$target ne $net} {
            $iterm disconnect
            $iterm connect $target
            incr lifted
        }
    }
}
puts "rev_patch: $lifted pins added to long base nets take a buffer's input net instead"

# Nets that the patch left without a pin lose their wires and go.
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# PARASITICS AND CONSTRAINTS
# The placement estimate serves the nets that the patch and the repairs
# create or change. Every other net keeps the routed extraction. A base net
# whose pins the patch changed leaves the extraction too, since its old wires
# can be far shorter than its new ones. The committed constraints are read
# once the extraction stands, so that the port budgets count from the routed
# tree's mean arrival, as in sign-off.
# read_spef drops the estimate of every net that the file leaves out, so the
# nets that are new or whose pins changed since the state in pins are
# estimated again one by one. Without that, the reports timed them with no
# wire but their pins. The repairs estimate every net again themselves.
proc read_parasitics {spef pins {moved_nets {}}} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set estimated 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[dict exists $pins $name] && [dict get $pins $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getName}]] && $name ni $moved_nets} {
            continue
        }
        est::estimate_parasitic_net [sta::find_net $name]
        incr estimated
    }
    puts "rev_patch: $estimated nets new or rewired take the placement estimate"
}

proc spef_without {source target nets} {
    set skip [dict create]
    foreach net $nets {
        dict set skip [string map {\\ {}} $net] 1
    }
    set dropped [dict create]
    set dropping 0
    set in [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name] && [dict exists $skip [string map {\\ {}} $name]]} {
            dict set dropped $key 1
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set dropping [dict exists $dropped $key]
        }
        if {!$dropping} {
            puts $out $line
        } elseif {$line eq "*END"} {
            set dropping 0
        }
    }
    close $in
    close $out
    return [dict size $dropped]
}

set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && [dict exists $pins $name] && [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        lappend changed_nets $name
    }
}
set base_spef $::env(RESULTS_DIR)/6_0_rev_base.spef
puts "rev_patch: [spef_without $base/6_final.spef $base_spef $changed_nets] of [llength $changed_nets] rewired base nets left out of the base's extraction"

read_parasitics $base_spef $pins
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_stage rev_before

# LEGALIZATION
# Only the new cells may move: every cell of the base, resized or not, is
# locked around the placer and returned to its own status after it. New
# cells keep two sites free on either side, as in the partition's revision,
# so that their pins stay reachable between the routed cells of the spine.
proc legalize {start {free {}}} {
    set locked {}
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || $name in $free} {
            lappend new $name
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set new_cells [get_cells $new]
    set_placement_padding -instances $new_cells -left 2 -right 2
    detailed_placement -max_displacement {600 200}
    set_placement_padding -instances $new_cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# A base cell that the repair widened into a neighbour would have to move, as
# one did in the partition's eco1. Such a cell keeps its base footprint and
# only the new threshold voltage.
proc footprint {master} {
    regsub {_(L|R|SL)$} $master {} footprint
    return $footprint
}

proc overlaps_base {inst start} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![dict exists $start [$other getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 1
        }
    }
    return 0
}

proc keep_footprints {start} {
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        set base_master [lindex [dict get $start $name] 0]
        set master [[$inst getMaster] getName]
        if {$master eq $base_master || [[$inst getMaster] getWidth] <= [[$db findMaster $base_master] getWidth]} {
            continue
        }
        if {![overlaps_base $inst $start]} {
            continue
        }
        regsub {_[A-Z]+$} $base_master [regsub {^.*(_[A-Z]+)$} $master {\1}] footprint_master
        if {[$db findMaster $footprint_master] eq "NULL"} {
            set footprint_master $base_master
        }
        replace_cell [get_cells [list $name]] $footprint_master
        puts "rev_patch: $name $master overlaps its neighbour, takes $footprint_master"
    }
}

legalize $start
read_parasitics $base_spef $pins

# SLEW AND TIMING
# The base signed off with 1.0 ps of setup and 3.6 ps of hold, and every
# repair of a base net or path counts against the ECO's bound of 400 cells,
# so slew and capacitance are repaired to the limits alone and the timing
# margins stay below the base's own slack. The repairs then work on the
# nets and paths that the patch made worse. No buffer of the base is
# removed.
set setup_margin 0.5
set hold_margin 1
repair_design -verbose
puts "rev_patch: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before timing repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
keep_footprints $start
legalize $start
report_stage rev_placed

# CHANGED CELLS AND NETS
# Cells and nets that differ from a state taken earlier: added, resized,
# threshold swapped, moved and removed cells, and the signal nets whose pins
# or cells changed, which lose their wires.
proc changes {before before_pins frozen_cells} {
    set block [ord::get_db_block]
    set result [dict create added {} resized {} swapped {} moved {} removed {} nets {}]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            dict lappend result added $name
        } else {
            lassign [dict get $before $name] old_master old_location
            if {[dict exists $frozen_cells $name] && ($old_master ne $master || $old_location ne [$inst getLocation])} {
                error "rev_patch.tcl: $name of the clock tree, a partition or a memory changed"
            }
            if {[footprint $old_master] ne [footprint $master]} {
                dict lappend result resized $name
            } elseif {$old_location ne [$inst getLocation]} {
                dict lappend result moved $name
            } elseif {$old_master ne $master} {
                dict lappend result swapped $name
                continue
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name entry} $before {
        if {[$block findInst $name] eq "NULL"} {
            if {[dict exists $frozen_cells $name]} {
                error "rev_patch.tcl: $name of the clock tree, a partition or a memory was removed"
            }
            dict lappend result removed $name
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $name]} {
            continue
        }
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            dict set touched $name 1
        }
    }
    dict set result nets [dict keys $touched]
    return $result
}

proc print_changes {label result} {
    puts "rev_patch: $label cells added [llength [dict get $result added]], resized [llength [dict get $result resized]],\
        threshold swapped [llength [dict get $result swapped]], moved [llength [dict get $result moved]],\
        removed [llength [dict get $result removed]], nets rerouted [llength [dict get $result nets]]"
}


set result [changes $start $pins $frozen_cells]
print_changes patch $result

# ROUTING
# The router can stop on a pin without an access point (DRT-1231), also on a
# net that the edits did not touch. That net loses its wires and the route
# runs again. Markers that stay are cleared by destroying the wires of every
# net that they name and routing those again from new guides, which cleared
# the closure ECO's 412 markers, for up to two rounds.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -droute_end_iter 20
lappend route_args -output_drc $::env(REPORTS_DIR)/5_route_drc_rev.rpt -verbose 1

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

proc route {route_args route_log} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {tee -append -file $route_log [list detailed_route {*}$route_args]} message]} {
            break
        }
        set channel [open $route_log]
        set text [read $channel]
        close $channel
        set stuck [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt == 3 || $stuck eq ""} {
            error "rev_patch.tcl: detailed route failed: $message"
        }
        foreach {line pin} $stuck {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "rev_patch.tcl: no net on $pin"
            }
            puts "rev_patch: pin $pin without access, net [[$iterm getNet] getName] routed again"
            destroy_wires [list [[$iterm getNet] getName]]
        }
    }
    set report $::env(REPORTS_DIR)/5_route_drc_rev.rpt
    for {set round 1} {$round <= 2} {incr round} {
        set names [marker_nets $report]
        if {$names eq ""} {
            break
        }
        puts "rev_patch: route round $round, wires of [llength $names] nets in violation markers destroyed"
        global_route -start_incremental
        destroy_wires $names
        global_route -end_incremental
        tee -append -file $route_log [list detailed_route {*}$route_args]
    }
    puts "rev_patch: [llength [marker_nets $report]] nets left in violation markers"
}

set_thread_count $::env(ROUTE_THREADS)
set route_log $::env(LOG_DIR)/rev_detailed_route.log
destroy_wires [dict get $result nets]
global_route -end_incremental
route $route_args $route_log

# REPAIR ON THE EXTRACTION
# The placement estimate of the new wires differs from their extraction by
# tens of picoseconds on the tracker's paths, so the routed revision is
# extracted and its misses are repaired there.
# The extraction runs on a copy of the database in a session of its own.
# extract_parasitics rewrites every wire of the block in path order and drops
# the router's patch shapes, which left runs 33 and 39 with Min_Area and
# enclosure markers on nets that the stage never touched.
proc extract {} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_rev_routed.odb
    set ::env(REV_EXTRACT_DB) $::env(RESULTS_DIR)/6_0_rev_routed.odb
    set ::env(REV_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_rev_routed.spef
    exec openroad -no_init -no_splash -threads $::env(ROUTE_THREADS) -exit $::env(REV_EXTRACT_SCRIPT) \
        >@ stdout 2>@ stderr
    file delete $::env(RESULTS_DIR)/6_0_rev_routed.odb
    set routed_pins [net_pins]
    read_parasitics $::env(RESULTS_DIR)/6_0_rev_routed.spef $routed_pins
}

extract
report_stage rev_routed

# Misses on the extraction are repaired by threshold swaps alone, which keep
# every footprint, pin and wire, so nothing is routed again and no swap counts
# against the bound. A cell that drives a failing setup path takes the next
# faster threshold, and one on a failing hold path with setup to spare the
# next slower. Run 37's repair with sizing and buffers in the routed session
# stopped on RSZ-0074 (a global route short of one pin), and so did run 39's
# after reading the parasitics again.
swap_rounds $frozen_cells
report_stage rev_swapped

# WEAK DRIVERS OF LONG WIRES
# A cell of the smallest drive on a failing path whose loads all stand far
# from it gets a buffer beside it that drives the wire instead. Where its one
# load is a base buffer, that buffer moves next to it, and otherwise a new
# buffer goes in. On run 39's extraction the worst paths crossed 75 um from
# an AOI21x1 at 190 ps of slew to such a buffer, and a trial on that
# database that moved five buffers and added one took the worst setup from
# -19.5 to +0.2 ps. The drivers are chosen on the extraction, since the
# placement estimate ranks them otherwise, and run 43's choice on it left out
# two of the trial's five buffers. Each change counts against the bound, so
# the worst paths go first while two cells of the bound stay free. The
# changed nets are routed again and the revision extracted once more.
set weak_gap 20000
set weak_master BUFx6f_ASAP7_75t_SL

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc weak_candidates {start frozen_cells gap_limit} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 0} {
            continue
        }
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength $loads] == 0} {
            continue
        }
        set driver [lindex $drivers 0]
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {![regexp {x(1|p[0-9]+)_ASAP7} $driver_master] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $driver_master] || [dict exists $frozen_cells [$driver_inst getName]]} {
            continue
        }
        set gap [tcl::mathfunc::min {*}[lmap load $loads {distance $driver_inst [$load getInst]}]]
        if {$gap < $gap_limit} {
            continue
        }
        set slack [get_property [sta::find_pin [$driver getName]] slack_max]
        if {![string is double -strict $slack] || $slack >= 0} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        set name [$buffer getName]
        if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]] && [dict exists $start $name] && ![dict exists $frozen_cells $name]} {
            lappend candidates [list $slack move $driver $name]
        } else {
            lappend candidates [list $slack insert $driver $net]
        }
    }
    return [lsort -real -index 0 $candidates]
}

set counted [changes $start $pins $frozen_cells]
set changes_left [expr {400 - 2 - [llength [dict get $counted added]] - [llength [dict get $counted resized]] - [llength [dict get $counted moved]]}]
set candidates [weak_candidates $start $frozen_cells $weak_gap]
set weak_moves {}
set weak_buffers {}
set weak_nets {}
set db [ord::get_db]
global_route -start_incremental
foreach candidate [lrange $candidates 0 [expr {$changes_left - 1}]] {
    lassign $candidate slack kind driver target
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set x [expr {$x + [[$driver_inst getMaster] getWidth]}]
    if {$kind eq "move"} {
        set buffer [$block findInst $target]
        lappend weak_moves $target
        puts "rev_patch: $target moves next to [$driver_inst getName], [format %.1f $slack] ps on the extraction"
    } else {
        set index [llength $weak_buffers]
        set input [odb::dbNet_create $block weak_net_$index]
        set buffer [odb::dbInst_create $block [$db findMaster $weak_master] weak_buffer_$index]
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $target
        lappend weak_buffers [$buffer getName]
        puts "rev_patch: [$buffer getName] drives [$target getName] for [$driver_inst getName], [format %.1f $slack] ps on the extraction"
    }
    $buffer setLocation $x $y
    $buffer setOrient [$driver_inst getOrient]
    $buffer setPlacementStatus PLACED
    lappend weak_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
}
puts "rev_patch: [llength $weak_moves] buffers moved and [llength $weak_buffers] added beside weak drivers, of [llength $candidates] candidates and $changes_left changes allowed"

# Only the moved and added buffers may move in this legalization, since
# every other cell is routed.
set weak_cells [concat $weak_moves $weak_buffers]
if {[llength $weak_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $weak_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [get_cells $weak_cells] -left 2 -right 2
    detailed_placement -max_displacement {600 200}
    set_placement_padding -instances [get_cells $weak_cells] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    destroy_wires $weak_nets
    global_route -end_incremental
    route $route_args $route_log
} else {
    global_route -end_incremental
}

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    tee -append -file $route_log [list detailed_route {*}$route_args]
}
check_antennas -report_file $::env(REPORTS_DIR)/rev_antennas.log
set_thread_count $::env(NUM_CORES)

if {![design_is_routed]} {
    error "rev_patch.tcl: the design has unrouted nets"
}

# CHANGE LIST
# The patch lists its own cells with their reasons. Cells that the repairs
# added, resized, swapped or moved, and those they removed, join that list
# here. Base cells that the patch only rewired keep their places and go to a
# list of their own.
set result [changes $start $pins $frozen_cells]
print_changes final $result
set plain_names [dict create]
foreach kind {added removed} {
    foreach name [dict get $result $kind] {
        dict set plain_names [string map {\\ {}} $name] $kind
    }
}
set patched [dict create]
set channel [open $::env(TOP_REV_CHANGES)]
gets $channel header
set rows {}
set rewired {}
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    set kind [lindex $fields 1]
    if {$kind eq "rewired"} {
        lappend rewired $line
    } elseif {[dict exists $plain_names $name] && [dict get $plain_names $name] eq $kind} {
        dict set patched $name 1
        lappend rows $line
    }
}
close $channel
foreach {kind reason} {
    added {repair of slew or timing on a patched net}
    removed {repair of timing on a patched path}
    resized {repair of slew or timing on a patched net}
    swapped {threshold swap by the timing repair on a patched path}
    moved {legalization beside a new or resized cell}
} {
    foreach name [dict get $result $kind] {
        set plain [string map {\\ {}} $name]
        if {$kind eq "moved" && $name in $weak_moves} {
            lappend rows "$plain,moved,moved next to its weak driver on a long wire of a path near the limit"
        } elseif {$kind eq "added" && $name in $weak_buffers} {
            lappend rows "$plain,added,buffer beside its weak driver on a long wire of a path near the limit"
        } elseif {![dict exists $patched $plain]} {
            lappend rows "$plain,$kind,$reason"
        }
    }
}
set channel [open $::env(RESULTS_DIR)/changes.csv w]
puts $channel "instance,change,reason"
puts $channel [join $rows \n]
close $channel
set channel [open $::env(RESULTS_DIR)/rewired.csv w]
puts $channel "instance,change,reason"
puts $channel [join $rewired \n]
close $channel

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING OF THE LAST ROUTE
# The last route is extracted, reported and swapped in a session of its own,
# on the database written above. In run 49's eco2 stage OpenSTA crashed in
# Path::vertex on the first path report after the weak drivers' route, and
# the stage then wrote no database. If that session stops, the routed
# database stands without its last swaps, and sign-off judges it.
if {[catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(TOP_FLOW)/rev_timing.tcl >@ stdout 2>@ stderr} message]} {
    puts "rev_patch: the timing session of the last route stopped ($message), so the routed database stands without its swaps"
}
