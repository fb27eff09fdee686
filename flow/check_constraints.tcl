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
if {[regexp {WARNING|ERROR} $sdc_messages] || [string length [string trim $setup_messages]]} {
    puts "Constraints ($mode): failed"
    exit 1
}
puts "Constraints ($mode): every name matched, every endpoint constrained"
