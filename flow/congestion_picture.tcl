# Picture of the global route's congestion markers over the placed layout (openroad, offscreen)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
gui::select_marker_category $markers
save_image -resolution 2.0 $::env(PICTURE)
