# Overview picture of the final layout: macros, placed cells, keep-out and the top supply straps
# (openroad with QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires, cell rails and the macro straps would hide the placement, so this session's copy
# drops them and keeps the straps on TopMetal1 and TopMetal2.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        set top_strap 0
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                set top_strap 1
                break
            }
        }
        if {!$top_strap} {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
