# Core clock skew and insertion delay of a routed layout at one corner, macro clock pins included

set corner $::env(CLOCK_CORNER)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]

proc verdict {text} {
    puts "Clock skew $::corner: $text"
    exit [expr {![string match PASS* $text]}]
}

if {[catch {
    foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
        if {![file readable $file]} {
            error "no file $file"
        }
    }

    # layout and the corner's views
    set prefix [string toupper $corner]
    foreach lib [concat $::env(${prefix}_LIBS) $::env(${prefix}_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_CONSTRAINTS)/func.sdc
    read_spef $::env(CLOCK_SPEF)

    # The targets are the tree's own, so the derates of the sign-off constraints are taken off.
    unset_timing_derate

    # every clock net inside the chip carries parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
    set ports [lmap port [get_ports *] { get_name $port }]
    set bare {}
    foreach net [sta::find_all_clk_nets] {
        set name [get_full_name $net]
        if {$name ni $ports && [lsearch -exact $unannotated " $name"] >= 0} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] clock nets without parasitics, first [lindex $bare 0]"
    }

    # sinks: register clock pins, and every clock pin of the macros, BIST clocks too
    set pins [all_registers -clock_pins]
    foreach pin [all_registers -clock_pins] {
        set inst [get_property $pin instance]
        if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
            foreach macro_pin [get_pins -of_objects $inst] {
                if {[regexp {CLK$} [get_name $macro_pin]] && [lsearch -exact $pins $macro_pin] < 0} {
                    lappend pins $macro_pin
                }
            }
        }
    }

    set sinks {}
    set unclocked {}
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {$clocks eq {}} {
            # A tied clock pin, as a spare flop's, is no sink of the tree.
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                continue
            }
            lappend unclocked [get_full_name $pin]
        } elseif {"core_clk" in $clocks} {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "no arrival at [get_full_name $pin]"
            }
            set macro [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]
            lappend sinks [list $arrival [get_full_name $pin] $macro]
        }
    }
    if {[llength $unclocked] > 0} {
        error "[llength $unclocked] clock pins have no clock, first [lindex $unclocked 0]"
    }
    if {[llength $sinks] == 0} {
        error "core_clk has no sinks"
    }
} message]} {
    verdict "FAIL ($message)"
}

# arrivals from the clk port, pad included
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
set pad_out [get_property [get_pins -of_objects [get_cells u_pad_clk] -filter "direction == output"] arrival_max_rise]
set macro_arrivals [lmap sink $sinks { if {![lindex $sink 2]} continue; lindex $sink 0 }]
set macro_count [llength $macro_arrivals]

puts [format "core_clk at %s: %d sinks, %d of them macro clock pins" $corner [llength $sinks] $macro_count]
puts [format "  clk pad output            %6.3f ns" $pad_out]
puts [format "  earliest sink             %6.3f ns  %s" $earliest $earliest_pin]
puts [format "  latest sink (insertion)   %6.3f ns  %s" $latest $latest_pin]
if {$macro_count > 0} {
    puts [format "  macro clock pins          %6.3f to %.3f ns" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}
puts [format "  skew                      %6.3f ns" $skew]

set misses {}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.3f ns over %.3f" $skew $skew_limit]
}
if {$latest > $insertion_limit} {
    lappend misses [format "insertion delay %.3f ns over %.3f" $latest $insertion_limit]
}
if {[llength $misses] > 0} {
    verdict "FAIL ([join $misses {, }])"
}
verdict [format "PASS (skew %.3f ns, insertion delay %.3f ns)" $skew $latest]
