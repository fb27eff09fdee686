# Constraints of one mode on a stage's layout: every name matches something, every endpoint is timed

read_db $::env(BUILD)/$::env(STAGE).odb
source flow/setup.tcl

set mode $::env(MODE)
with_output_to_variable sdc_messages {
    read_sdc $::env(MODE_CONSTRAINTS)/$mode.sdc
}
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $sdc_messages$setup_messages

# bounded asynchronous inputs
# The timer lists an endpoint as unconstrained when its only start is an unclocked input, even where
# a set_max_delay bounds that path (the resets into the other domain's synchronizer). Such an
# endpoint passes when the bound gives it a timed path; every other message still fails the check.
set unbounded {}
set unclocked {}
set other_lines {}
set held {}
set section ""
set endpoints {}
foreach line [split $setup_messages "\n"] {
    set pin [string trim $line]
    if {$pin eq ""} {
        continue
    }
    if {[regexp {There are \d+ (unconstrained endpoints|unclocked register/latch pins)} $line -> section]} {
        continue
    }
    if {[string match "  *" $line] && [llength [get_pins -quiet $pin]] == 1} {
        if {$section eq "unclocked register/latch pins"} {
            # A register whose clock pin is constant in this mode holds its value and needs no clock: a
            # spare flop's pin is tied, and the observation flops' gate is closed while test_mode is low.
            # Its own pins, and scan data pins that only such registers drive, need no timing either.
            if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} {
                dict set held [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
            } else {
                lappend unclocked $pin
            }
        } else {
            lappend endpoints $pin
        }
    } else {
        lappend other_lines $line
    }
}
set held_endpoints 0
foreach pin $endpoints {
    if {[dict exists $held [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
        incr held_endpoints
        continue
    }
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
        continue
    }
    set starts [get_fanin -to [get_pins $pin] -startpoints_only -flat]
    set from_held [llength $starts]
    foreach start $starts {
        if {[sta::object_type $start] ne "Pin" || ![dict exists $held [get_full_name [get_cells -of_objects $start]]]} {
            set from_held 0
        }
    }
    if {$from_held} {
        incr held_endpoints
    } else {
        lappend unbounded $pin
    }
}
if {[dict size $held]} {
    puts "Constraints ($mode): [dict size $held] registers with a constant clock, $held_endpoints endpoints of theirs or fed by them alone"
}
# A bound to a pin that ends no path makes it an end, and the timer warns that paths through it are
# cut there. The macros' BIST enables lead nowhere onwards, so that warning alone passes.
set sdc_problems {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {STA-3441\].*paths end at '([^']+)'} $line -> pin] && [string match "*.u_macro/*_BIST_EN" $pin]} {
        continue
    }
    if {[regexp {WARNING|ERROR} $line]} {
        lappend sdc_problems $line
    }
}
if {[llength $sdc_problems] || [llength $unbounded] || [llength $unclocked] || [llength $other_lines]} {
    foreach line $sdc_problems {
        puts "Constraints ($mode): $line"
    }
    foreach pin [concat $unbounded $unclocked] {
        puts "Constraints ($mode): no bound or clock at $pin"
    }
    puts "Constraints ($mode): failed"
    exit 1
}
puts "Constraints ($mode): every name matched, every endpoint constrained"
