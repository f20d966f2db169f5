# Swaps the common cells (inverters, buffers, simple gates and flops) to their SLVT twins in a
# copy of the placed database, which takes the SLVT share over its limit, for the floorplan check
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(INV|NAND2|BUF|AND2|AO21|OA211|DFF|SDF)[^_]*_ASAP7_75t_L$} $name]} {
        continue
    }
    set twin [$db findMaster [string replace $name end end SL]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $target_db
