# Setup timing of a placed stage in one mode at the slow corner

set mode $::env(MODE)
read_db $::env(BUILD)/$::env(STAGE).odb
source flow/setup.tcl
read_sdc constraints/$mode.sdc
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set report $::env(REPORT)
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# the worst endpoints by module: the instance path without its last level
set worst_paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
set modules [dict create]
foreach path_end $worst_paths {
    set pin [get_full_name [[$path_end path] pin]]
    set module [join [lrange [split [lindex [split $pin /] 0] .] 0 end-1] .]
    if {$module eq ""} {
        set module (ports)
    }
    dict incr modules $module
    dict lappend worst $module [$path_end slack]
}
set lines {}
foreach {module count} $modules {
    lappend lines [list [tcl::mathfunc::min {*}[dict get $worst $module]] $module $count]
}
puts "Worst 500 endpoints by module ($mode):"
foreach line [lrange [lsort -real -index 0 $lines] 0 14] {
    lassign $line slack module count
    puts [format "  %-48s %4d  worst %7.3f ns" $module $count [expr {$slack * 1e9}]]
}
puts [format "Setup ($mode): WNS %.3f ns, TNS %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
