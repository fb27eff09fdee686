# Power of the observation trees at the macros' full-rate access, for the macro-power addition of
# the IR run: every net in the trees toggles in half the cycles, as pseudo-random addresses and data
# do, at the typical corner with the final layout's parasitics

read_db $::env(BUILD)/final.odb
foreach lib [concat $::env(TYP_LIBS) $::env(TYP_MACRO_LIBS)] {
    read_liberty $lib
}
source $::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)/func.sdc
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing

# the clock's period in seconds, from the constraints' nanoseconds
set period [expr {[get_property [get_clocks core_clk] period] * 1e-9}]
set activity 0.5
set_power_activity -global -activity $activity -duty 0.5

# the trees' own cells by macro, then the load that their inputs put on the tapped nets
set volts 1.2
set groups [dict create]
foreach cell [get_cells observe_*] {
    if {![regexp {^observe_([a-z]+\d*)_} [get_full_name $cell] -> key]} continue
    dict lappend groups $key $cell
}
if {[dict size $groups] == 0} {
    puts "Observation power: FAIL (no observation cells)"
    exit 1
}
set total 0.0
foreach key [lsort -dictionary [dict keys $groups]] {
    set cells [dict get $groups $key]
    set power 0.0
    foreach cell $cells {
        set power [expr {$power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    set tap_cap 0.0
    foreach cell $cells {
        if {![regexp {_x\d+$|_flop$} [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            if {$name ni {A B D}} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] && [string match observe_* [get_full_name [get_cells -of_objects $driver]]]} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set lib_pin [lindex [get_lib_pins */$master/$name] 0]
            set tap_cap [expr {$tap_cap + [get_property $lib_pin capacitance]}]
        }
    }
    # The library's capacitance unit is the picofarad.
    set tap_power [expr {0.5 * $activity / $period * $tap_cap * 1e-12 * $volts * $volts}]
    set sum [expr {($power + $tap_power) * 1e3}]
    set total [expr {$total + $sum}]
    puts [format "Observation power %-6s %4d cells, %.3f mW in the cells, %.3f mW in the taps' load, %.3f mW" \
        $key [llength $cells] [expr {$power * 1e3}] [expr {$tap_power * 1e3}] $sum]
}
puts [format "Observation power: %.3f mW over %d macros at activity %.2f and %.2f MHz" \
    $total [dict size $groups] $activity [expr {1e-6 / $period}]]
