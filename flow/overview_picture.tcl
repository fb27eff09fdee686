# Overview picture of the final layout: pads, macros, the keep-out and the placed cells
# (openroad with QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires, the supply grid, fillers and decap cells would hide the placement density, so this
# session's copy drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        odb::dbInst_destroy $inst
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
