# Extraction of sign-off's layout as sign-off extracts it, with or without the metal fill

read_db $::env(SIGNOFF_OUT)/layout/final.odb

# fill
# OpenRCX passes over DEF fill (dbFill) but takes special wires as ground, so each fill box goes in
# as a stripe of VSS. That grounds every piece of fill.
if {$::env(FILL_BOXES) ne ""} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set channel [open $::env(FILL_BOXES)]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
        incr count
    }
    close $channel
    puts "Fill extraction: $count fill boxes added to VSS"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
