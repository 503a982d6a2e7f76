source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BANK_COMMON)/report.tcl

# ROUTED DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(BANK_BASE_RESULTS)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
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

set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

global_route -start_incremental

# PARASITICS
# The placement estimate serves only the nets that the repairs below create or
# change. Every other net keeps the routed extraction, read after it. Both
# come after the fillers are gone, or the repairs stop on EST-0104.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
report_stage eco_before
report_check_types -max_slew -max_capacitance -violators

# SLEW
# Every net whose slew comes within 30% of the limit at either corner is
# buffered again. On the routed partition that is the wide AO21 select net of
# the lookup queue, where the wire dominates and no driver size helps. At a
# 10% margin run 12's ECO buffered 15 such nets from 395 ps, and sign-off
# still read 341 ps on 22 pins once the new buffers' wires were routed.
repair_design -slew_margin 30 -cap_margin 10 -verbose

# SETUP AND HOLD
# Extraction after the detailed route has cost up to 25 ps against the flow's
# estimate on the lookup queue's head select, hence the setup margin. Flat
# timing reads hold inside the partition 4 to 6 ps worse than alone, hence
# the hold margin.
repair_timing -setup -setup_margin 15 -verbose
repair_timing -hold -hold_margin 8 -verbose

# PORT AND MEMORY INPUT HOLD
# Sign-off read hold at the input ports' first flops of run 12 up to 12.5 ps
# worse than the flow (-4.5 ps at scan_in[2] where the flow read +8 ps),
# since their budget counts from the tree's mean arrival, which each
# extraction places differently, and up to 11 ps worse at the memories' data
# inputs. A 20 ps hold margin everywhere instead added about 4,000 cells.
# Each such endpoint with less than 15 ps of hold at FF gets one BUFx2 at its
# data pin, about 17 ps there, where its setup slack at SS covers the cell.
# At 15 ps for the ports as well, sign-off still read -0.7 ps at three lk_key
# flops, so the input ports take 22.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] -slack_max 22 -group_path_count 2000 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]]
}
foreach path_end [find_timing_paths -path_delay min -corner fast -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "direction == input"] -slack_max 15 -group_path_count 2000 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]]
}
set hold_count 0
set hold_skipped 0
foreach name [lsort -unique $hold_pins] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 60} {
        incr hold_skipped
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_input_hold_$hold_count -net_name eco_input_hold_net_$hold_count
    incr hold_count
}
puts "ECO hold cells at port and memory inputs: $hold_count, $hold_skipped left for lack of setup slack"

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked around the
# placer and returned to its own status after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    if {[dict exists $clock_cells $name]} {
        error "eco.tcl: clock tree cell $name changed"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]

foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        dict set touched $name 1
    }
}
puts "ECO cells added $added, resized $resized, moved $moved, removed $removed, nets rerouted [dict size $touched]"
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
set_thread_count 8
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
set_thread_count 4

if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
