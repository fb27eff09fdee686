# The one-cycle path from mbist to the macros' BIST enables on the final layout, with the bound of
# constraints/bist_enables.tcl, at slow and fast, and the pins' slew. A configuration whose mode files hold the enables
# constant by case analysis is timed with that lifted and the bound added, and nothing of it is
# changed. The margin of the enable's fall is its earliest arrival less the hold requirement of the
# same macro's BIST write enable, the pin whose access the fall must not cut short.

read_db $::env(BUILD)/final.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_modes {func}
set_routing_layers -signal Metal2-Metal5
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing

# one port on each ring macro and the loop macro, two on each of the four banks
set enables [get_pins *.u_macro/*_BIST_EN]
set expected [expr {$::env(CHANNELS) / 8 + 1 + 8}]
if {[llength $enables] != $expected} {
    puts "Error: [llength $enables] BIST enable pins, expected $expected"
    exit 1
}
set held 0
foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held
    }
}
if {$held} {
    puts "BIST enables: $held held constant by the mode files; lifted for this report"
    unset_case_analysis $enables
    source constraints/bist_enables.tcl
}
set_min_delay 0 -to $enables

set worst_max {}
set worst_fall {}
set worst_slew 0.0
puts [format "%-52s %9s %9s %9s %9s" "BIST enable" "slow" "fast" "fall" "slew"]
foreach pin $enables {
    set name [get_full_name $pin]
    set slacks {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -to $pin -path_delay max -scenes func_$corner] 0]
        if {$path eq ""} {
            puts "Error: no bounded path to $name at $corner"
            exit 1
        }
        lappend slacks [expr {[$path slack] * 1e9}]
    }
    set port [string index [get_property $pin lib_pin_name] 0]
    set write_enable [get_pins [get_full_name [get_cells -of_objects $pin]]/${port}_BIST_WEN]
    set fall [lindex [find_timing_paths -fall_to $pin -path_delay min -scenes func_fast] 0]
    set hold [lindex [find_timing_paths -to $write_enable -path_delay min -scenes func_fast] 0]
    if {$fall eq "" || $hold eq ""} {
        puts "Error: no earliest path to $name or to its BIST write enable"
        exit 1
    }
    set fall_margin [expr {([$fall arrival] - [$hold required]) * 1e9}]
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts [format "%-52s %9.3f %9.3f %9.3f %9.3f" $name {*}$slacks $fall_margin $slew]
    lappend worst_max {*}$slacks
    lappend worst_fall $fall_margin
}
puts [format "BIST enables: worst slack of the bound %.3f ns slow, %.3f ns fast" \
    [tcl::mathfunc::min {*}[lmap {slow fast} $worst_max {set slow}]] \
    [tcl::mathfunc::min {*}[lmap {slow fast} $worst_max {set fast}]]]
puts [format "BIST enables: earliest fall less the write enable's hold requirement, worst %.3f ns at fast" \
    [tcl::mathfunc::min {*}$worst_fall]]

# The bound's setup time holds for slews up to the last index of the macros' setup tables.
puts [format "BIST enables: worst slew %.3f ns, the setup tables reach 0.595 ns" $worst_slew]
if {$worst_slew > 0.595} {
    puts "Error: a BIST enable's slew lies beyond the setup tables"
    exit 1
}
