# ===========================================================================
# picture.tcl : placed ddc_top layout as a PNG
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The display controls take no effect without a window, so the supply
# wiring is dropped in this session to keep the cells visible.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -width 1400 $::env(PICTURE_PNG)
