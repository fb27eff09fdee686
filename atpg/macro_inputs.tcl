# Worst setup and hold slack at the macros' functional inputs at slow in the functional mode, and
# the cells that drive them, for the cost of observing those inputs

set corner slow
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(MACRO_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)/func.sdc
read_spef $::env(MACRO_SPEF)

# functional inputs: address, data, mask and the enables, not the BIST pins, delays or clocks
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)} $name]} {
        lappend pins $pin
    }
}
puts "macros [llength $macros], functional input pins [llength $pins]"
if {[llength $macros] == 0 || [llength $pins] == 0} {
    puts "Macro inputs: FAIL (no macro input pins)"
    exit 1
}

proc worst {pins delay} {
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set setup [worst $pins max]
set hold [worst $pins min]

# drivers of the input nets, by cell
set drivers [dict create]
foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict incr drivers [get_property [get_cells -of_objects $driver] ref_name]
    }
}
puts [format "setup slack at the macro inputs: %.3f ns, hold slack %.3f ns" $setup $hold]
foreach {cell count} [lsort -stride 2 -integer -decreasing -index 1 $drivers] {
    puts "driver $cell $count"
}
puts "Macro inputs: PASS"
