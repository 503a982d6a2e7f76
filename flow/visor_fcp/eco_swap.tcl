source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/report.tcl

# ROUTED ECO DATABASE
# The hold swaps run in a second session on the database that the setup swaps
# wrote, since OpenSTA aborted on its edge table (run 48) when the hold paths
# were searched after nine rounds of setup swaps in one session.
set pass [expr {[info exists ::env(ECO_SWAP_PASS)] ? $::env(ECO_SWAP_PASS) : "setup"}]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed_db $::env(RESULTS_DIR)/6_1_eco.odb
set setup_db $::env(RESULTS_DIR)/6_1_swap.odb
read_db [expr {$pass eq "hold" ? $setup_db : $routed_db}]
source $::env(LAYER_PARASITICS_FILE)

# The clock tree, the partitions, the memories and their clock gates keep
# their masters.
set block [ord::get_db_block]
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

# EXTRACTION
# The routed database is extracted in a session of its own, since
# extract_parasitics rewrites the wires of the block that it reads.
set routed_spef $::env(RESULTS_DIR)/6_1_eco.spef
# Swaps keep every wire, so the hold pass reads the same extraction.
if {$pass eq "setup"} {
    set ::env(REV_EXTRACT_DB) $routed_db
    set ::env(REV_EXTRACT_SPEF) $routed_spef
    exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(TOP_FLOW)/rev_extract.tcl >@ stdout 2>@ stderr
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {$pass eq "setup"} {
    report_stage eco_routed
}

# THRESHOLD SWAPS
# The ECO's repairs saw the rerouted nets on their placement estimate, which
# read better than the extraction (run 47: one endpoint at -2.6 ps on the
# flow's extraction, -2.3 ps at sign-off, where every cell of its path was
# already SLVT). Misses under 2 ps are repaired here by threshold swaps alone,
# which keep every footprint, pin and wire, so nothing is routed again. A cell
# that drives a failing setup path, its launching flop included, takes the
# next faster threshold. A cell on a failing hold path with 30 ps of setup
# takes the next slower one.
proc threshold {master step} {
    set order {R L SL}
    if {![regexp {^(.*)_(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set other ${stem}_[lindex $order $index]
    if {[[ord::get_db] findMaster $other] eq "NULL"} {
        return ""
    }
    return $other
}

# The cells are listed before the first swap, since a swap invalidates the
# timer's paths.
proc swap_on_paths {kind step frozen_cells slack_limit setup_floor skip_masters} {
    set chosen [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -slack_max $slack_limit -group_path_count 2000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $chosen $name] || [dict exists $frozen_cells $name] || [regexp $skip_masters $master]} {
                continue
            }
            if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
                continue
            }
            set other [threshold $master $step]
            if {$other ne ""} {
                dict set chosen $name [list [$pin instance] $master $other]
            }
        }
    }
    dict for {name swap} $chosen {
        lassign $swap inst master other
        puts "ECO swap: $name $master to $other"
        replace_cell $inst $other
    }
    return [dict size $chosen]
}

# SETUP PASS
if {$pass eq "setup"} {
    set setup_swaps 0
    for {set round 1} {$round <= 10 && [sta::worst_slack_cmd max] < 2e-12} {incr round} {
        set count [swap_on_paths max 1 $frozen_cells 2 "" {^(ICG|DHL|DLL)}]
        incr setup_swaps $count
        puts "ECO swap round $round: $count cells faster, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
        if {$count == 0} {
            break
        }
    }
    puts "ECO threshold swaps on the extraction: $setup_swaps for setup"
    orfs_write_db $setup_db

    # OpenSTA also crashed in run 48's hold pass, in Path::vertex on the first
    # hold path search of a fresh session. The setup-swapped database then
    # stands, and sign-off judges hold on it.
    set ::env(ECO_SWAP_PASS) hold
    if {![catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(TOP_FLOW)/eco_swap.tcl >@ stdout 2>@ stderr} message]} {
        exit
    }
    puts "ECO swap: the hold pass stopped ($message), so no hold swap was made and the setup-swapped database stands"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# HOLD PASS
set hold_swaps 0
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd min] < 1e-12} {incr round} {
    set count [swap_on_paths min -1 $frozen_cells 1 30 {^(SDF|DFF|ICG|DHL|DLL)}]
    incr hold_swaps $count
    puts "ECO swap round $round: $count cells slower, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    if {$count == 0} {
        break
    }
}
puts "ECO threshold swaps on the extraction: $hold_swaps for hold"
report_stage eco_swapped

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
