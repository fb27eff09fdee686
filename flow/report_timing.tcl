# Timing of a stage in one mode: setup and hold at both corners, the worst paths and endpoints

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $::env(BUILD)/$stage.odb
source flow/setup.tcl

# Clocks are ideal before the tree and propagated behind it; parasitics are estimated until the
# layout is routed, and extracted from then on.
if {$stage ni {global place}} {
    set ::clock_tree_built 1
}
read_modes [list $mode]
set_routing_layers -signal Metal2-Metal5
if {$stage in {route eco final}} {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
} elseif {$stage eq "grt"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$stage ni {global place}} {
    report_clock_skew -scenes ${mode}_slow >> $report
    report_clock_latency -scenes ${mode}_slow >> $report
}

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
foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    puts [format "Timing ($stage, $mode, $corner): setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
puts [format "Setup ($mode): WNS %.3f ns, TNS %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "Cells ($stage): %d instances, %.0f um2 of standard cells" [llength [get_cells *]] \
    [tcl::mathop::+ 0.0 {*}[lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
        expr {[$master getWidth] * [$master getHeight] / 1e6}
    }]]]
