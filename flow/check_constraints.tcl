# Constraints of one mode on a stage's layout: every name matches something, every endpoint is timed

read_db $::env(BUILD)/$::env(STAGE).odb
source flow/setup.tcl

set mode $::env(MODE)
with_output_to_variable sdc_messages {
    read_sdc constraints/$mode.sdc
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
set section ""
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
            # A register whose clock pin is tied, as a spare cell's, holds its value and needs no clock.
            if {[sta::pin_sim_logic_value [get_pins $pin]] ni {0 1}} {
                lappend unclocked $pin
            }
        } elseif {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
            lappend unbounded $pin
        }
    } else {
        lappend other_lines $line
    }
}
if {[regexp {WARNING|ERROR} $sdc_messages] || [llength $unbounded] || [llength $unclocked] || [llength $other_lines]} {
    puts "Constraints ($mode): failed"
    exit 1
}
puts "Constraints ($mode): every name matched, every endpoint constrained"
