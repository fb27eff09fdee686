# Hand-off views of the final layout: the abstract, one corner's timing model and parasitics, or one
# mode's constraints. Each corner runs in a session of its own, so no view takes another corner's delays.

set view $::env(VIEW)
set corner $::env(CORNER)
set out $::env(OUT)
set build $::env(BUILD)
read_db $build/final.odb
set libraries [dict create slow {SLOW_LIBS SLOW_MACRO_LIBS} typ {TYP_LIBS TYP_MACRO_LIBS} fast {FAST_LIBS FAST_MACRO_LIBS}]
foreach variable [dict get $libraries $corner] {
    foreach lib $::env($variable) {
        read_liberty $lib
    }
}
source $::env(PLATFORM)/setRC.tcl

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/fll_chip.lef
} elseif {$view eq "timing"} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $out/fll_chip_$corner.spef
    write_timing_model -library_name fll_chip_$corner $out/fll_chip_$corner.lib
} elseif {$view eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    write_sdc $out/fll_chip_$::env(MODE).sdc
}
