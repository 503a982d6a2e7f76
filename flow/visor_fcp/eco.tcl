source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/report.tcl

# ROUTED DATABASE
# The partition's final views come in through BANK_VIEWS, so the Liberty read
# here carries the partition's own ECO.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(TOP_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
remove_fillers

set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# The memory clock gates drive their macros on signal nets, so the gates are
# counted with the tree by their master.
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        dict set frozen_cells [$inst getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set frozen_cells [[$iterm getInst] getName] 1
        }
    }
}

global_route -start_incremental

# PARASITICS
# The placement estimate serves only the nets that the repairs below create or
# change. Every other net keeps the routed extraction, read after it, at both
# corners.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}

# CONSTRAINTS
# The committed constraints are read once the extraction stands, so that the
# port budgets count from the routed tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_stage eco_before
report_check_types -max_slew -max_capacitance -violators

# SLEW
repair_design -slew_margin 10 -cap_margin 10 -verbose

# SETUP AND HOLD
# The setup margin covers the change from the placement estimate to the
# extraction on the repaired nets. Every endpoint under the margin is
# repaired: run 14's ECO took only the worst fifth (28 of 140) and left the
# rest between 0 and 10 ps, where the new wires can still take them below
# zero. Flat timing reads hold inside a partition 4 to 6 ps worse than its
# view, hence the hold margin on the paths into the partition pins.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose

# REMAINING HOLD
# Hold repair leaves the endpoints where its buffers would break setup, such
# as the acknowledge registers on a late leaf of the tree. Each gets one
# HB1xp67 at its data pin, which adds about 20 ps at FF, if its setup slack
# at SS covers the cell's delay there. The endpoints are listed first, since
# an insertion invalidates the timer's paths. Endpoints under 3 ps count too:
# run 46's sign-off read cca_data[16] at -0.2 ps where this estimate read
# +1.3 ps.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 3 -group_path_count 500 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]] [$path_end slack]
}

set hold_count 0
foreach {name slack} $hold_pins {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 80} {
        puts "ECO hold at $name: [format %.1f $slack] ps, setup slack [format %.1f $setup_slack] ps too small for $hold_cell"
        continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr hold_count
}
puts "ECO hold cells at data pins: $hold_count of [expr {[llength $hold_pins] / 2}] endpoints"

# REMAINING SLEW
# Run 16's repair left one driver over the limit on the extraction,
# place10788, a BUFx2 that carries ins_key[91] from the spine to both
# southern partitions (326.7 ps at SS). Each driver still over the limit
# after the repairs takes a buffer or inverter of at least twice its drive.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set names {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

set drive_steps {
    BUF {BUFx2 2 BUFx3 3 BUFx4 4 BUFx4f 4 BUFx5 5 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12 12 BUFx12f 12 BUFx16f 16 BUFx24 24}
    INV {INVx1 1 INVx2 2 INVx3 3 INVx4 4 INVx5 5 INVx6 6 INVx8 8 INVx11 11 INVx13 13}
}
set drivers {}
foreach name [slew_violator_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "ECO slew at $name: no single driving cell pin, left"
        continue
    }
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
}
foreach inst_name [lsort -unique $drivers] {
    set master [get_property [get_cells $inst_name] ref_name]
    if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
        puts "ECO slew: driver $inst_name ($master) is not a buffer or inverter, left"
        continue
    }
    set drive [dict get [dict get $drive_steps $kind] $kind$size]
    set replacement ""
    foreach {step step_drive} [dict get $drive_steps $kind] {
        if {$step_drive >= 2 * $drive && [get_lib_cells -quiet */$step$suffix] ne ""} {
            set replacement $step$suffix
            break
        }
    }
    if {$replacement eq ""} {
        puts "ECO slew: no larger cell for $inst_name ($master), left"
        continue
    }
    replace_cell $inst_name $replacement
    puts "ECO slew: $inst_name $master replaced by $replacement"
}
report_check_types -max_slew -violators

# LEGALIZATION
# A cell that only changed its threshold voltage keeps its footprint and its
# pins, so it stays locked with the unchanged cells and keeps its wires. Only
# new and resized cells may move. Buffers that repair_design puts on a wire
# over a partition go to the nearest free row, up to about 70 um away, which
# is beyond the placer's default reach.
proc footprint {master} {
    regsub {_(L|R|SL)$} $master {} footprint
    return $footprint
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set added 0
set resized 0
set swapped 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $frozen_cells $name] && ([dict get $masters $name] ne $master || [dict get $locations $name] ne [$inst getLocation])} {
        error "eco.tcl: $name of the clock tree, a partition or a memory changed"
    }
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[footprint [dict get $masters $name]] ne [footprint $master]} {
        incr resized
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        incr moved
    } else {
        if {[dict get $masters $name] ne $master} {
            incr swapped
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
foreach name [dict keys $frozen_cells] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco.tcl: $name of the clock tree, a partition or a memory was removed"
    }
}

foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        dict set touched $name 1
    }
}
puts "ECO cells added $added, resized $resized, threshold swapped $swapped, moved $moved, removed $removed, nets rerouted [dict size $touched]"
report_stage eco_placed
report_check_types -max_slew -max_capacitance -violators

# ROUTING
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# The router can stop on a pin without an access point (DRT-1231), also on a
# net that the edits did not touch. That net loses its wires and the route
# runs again.
set_thread_count $::env(ROUTE_THREADS)
set route_log $::env(LOG_DIR)/eco_detailed_route.log
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || $stuck eq ""} {
        error "eco.tcl: detailed route failed: $message"
    }
    foreach {line pin} $stuck {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco.tcl: no net on $pin"
        }
        set net [$iterm getNet]
        puts "ECO pin $pin without access, net [$net getName] routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# REMAINING ROUTING VIOLATIONS
# Run 14's ECO route stopped improving at 412 violations beside the new cells,
# against the supply stacks and the clock trunks, after its fifth pass. With
# the wires of every signal and clock net in a marker destroyed and routed
# again from new guides, the same database routed clean. Two such rounds are
# allowed here, and what is left is printed for sign-off's DRC.
proc marker_nets {report} {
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

set drc_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
for {set round 1} {$round <= 2} {incr round} {
    set marker_names [marker_nets $drc_report]
    if {$marker_names eq ""} {
        break
    }
    puts "ECO route round $round: wires of [llength $marker_names] nets in violation markers destroyed"
    global_route -start_incremental
    # Reading the report as a Tcl list drops the backslashes that escape a
    # bus bit's brackets in the database name, so they are put back.
    set unknown 0
    foreach name $marker_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$net eq "NULL"} {
            incr unknown
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO route round $round: $unknown marker nets not found in the database"
    global_route -end_incremental
    tee -append -file $route_log [list detailed_route {*}$route_args]
}
puts "ECO route: [llength [marker_nets $drc_report]] nets left in violation markers"

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so diodes go in and
# the router runs again, for up to three rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    tee -append -file $route_log [list detailed_route {*}$route_args]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set_thread_count $::env(NUM_CORES)

if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
