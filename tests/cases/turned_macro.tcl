# Turns one SRAM to R90 and moves a ring pin to the east edge in a copy of the placed
# database, for the floorplan check
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)
read_db $source_db
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
set die [$block getDieArea]
foreach bpin [[$block findBTerm ring_in_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 50000 [$die xMax] 50100
    }
}
write_db $target_db
