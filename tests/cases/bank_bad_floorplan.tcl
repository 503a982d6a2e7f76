read_db $::env(BANK_ODB)
source flow/common/query.tcl

set block [ord::get_db_block]

# Slice 1 way 1 turned to face east, away from its compare logic
set memory [dict get [table_memories] 1 1]
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setPlacementStatus FIRM

# The lookup valid pin moved to the north edge
set bpin [lindex [[$block findBTerm lk_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x [expr {[$die xMin] + [$die dx] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 96}] [expr {$x + 48}] [$die yMax]

write_db $::env(BANK_BAD_ODB)
