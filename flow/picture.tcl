# Picture of a stage's layout from its DEF (run in openroad with QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the interactive window, so the supply straps are taken out of this session's
# copy of the layout instead, to show the cells under them.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
# microns per pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(PICTURE)
