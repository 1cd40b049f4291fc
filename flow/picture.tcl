source flow/settings/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

# The picture shows cells and macros, so the rails and rows of this session are dropped.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
foreach row [$block getRows] { odb::dbRow_destroy $row }
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width $::env(IMAGE)
