# RELEASE THE TRACKER REGION
# The region keeps the cluster together in global placement. The detailed
# placer keeps every other cell out of a region, so repair buffers that
# the resizer put on the cluster's nets inside it could not be legalized.
# The region is dropped once the cluster is placed, and legalization moves
# its cells only locally.
set block [ord::get_db_block]
set region [$block findRegion tracker_cluster]
if {$region eq "NULL"} {
    if {$::env(TRACKER_REGION)} {
        error "release_region.tcl: no tracker region"
    }
    return
}
set box [lindex [$region getBoundaries] 0]
set group [$block findGroup tracker_cluster]
set members 0
set inside 0
foreach inst [$group getInsts] {
    incr members
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
    }
}
puts "Tracker cluster after global placement: $inside of $members cells inside the region"
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
