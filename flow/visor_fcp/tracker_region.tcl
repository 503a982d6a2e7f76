source $::env(TOP_FLOW)/query.tcl

# TRACKER CLUSTER
# The tracker's loop, the in-order stage's tracker registers and the cache
# channel with its ccr_* registers and credit count are kept together. Flat
# synthesis names only registers after their module, so the cluster is
# the registers and the logic cones that feed them back to other registers.
set block [ord::get_db_block]
set patterns {
    u_order.u_pin_tracker.*
    u_order.u_cache_channel.*
    u_order.u_in_order.track_*
    u_order.u_in_order.skid*
}
set seeds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend seeds $inst
            break
        }
    }
}
if {[llength $seeds] < 1000} {
    error "tracker_region.tcl: only [llength $seeds] cluster registers found"
}

set members [dict create]
foreach inst $seeds {
    dict set members [$inst getName] $inst
}
set frontier $seeds
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $members [$source getName]]} {
                    continue
                }
                dict set members [$source getName] $source
                lappend next $source
            }
        }
    }
    set frontier $next
}

set cluster_area 0.0
dict for {name inst} $members {
    set master [$inst getMaster]
    set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# REGION
# The region stands in the spine's east half, from the lookup memory's south
# edge downwards, and is sized for the cluster at the given density. Repair
# and clock buffers join no group and are placed outside or legalized in.
set density $::env(TRACKER_REGION_DENSITY)
set partition [partition_master]
set spine_west [microns [$partition getWidth]]
set die [$block getDieArea]
set spine_east [expr {[microns [$die xMax]] - [microns [$partition getWidth]]}]
set lookup [dict get [window_memories] lookup]
set lookup_box [$lookup getBBox]
set side 2.0
set region_west [expr {($spine_west + $spine_east) / 2.0 - $::env(TRACKER_REGION_WEST_SHIFT)}]
set region_east [expr {$spine_east - $side}]
set region_north [expr {[microns [$lookup_box yMin]] - 1.0}]
set region_height [expr {$cluster_area / $density / ($region_east - $region_west)}]
set region_south [expr {$region_north - $region_height}]

# The box lies on whole sites and rows, or cells on its edge count as
# outside it in the placement check.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set box {}
foreach {value step} [list $region_west $site_width $region_south $row_height \
    $region_east $site_width $region_north $row_height] {
    lappend box [expr {int(floor([microns_to_dbu $value] / double($step))) * $step}]
}

set region [odb::dbRegion_create $block tracker_cluster]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region tracker_cluster]
dict for {name inst} $members {
    $group addInst $inst
}
puts [format "Tracker cluster: %d cells, %d registers, %.1f um2, region %.2f %.2f %.2f %.2f at %.0f%%" \
    [dict size $members] [llength $seeds] $cluster_area $region_west $region_south $region_east $region_north \
    [expr {100.0 * $density}]]
