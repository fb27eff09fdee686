# Levels of the core clock tree by kind of sink, and where each observation gate hangs in it

source flow/observe.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# walk from the clock pad
# A pin's level is the number of cells (buffers, inverters and clock gates) between the core side
# of the clock pad and that pin, so the cells behind a gate count the gate as one level.
set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set queue [list [list $root 0 "" ""]]
set sinks {}
set gates {}
set parent_of [dict create]
set fanout_of [dict create]
set buffers_at [dict create]
set gates_at [dict create]
while {[llength $queue]} {
    set next {}
    foreach entry $queue {
        lassign $entry net level gate parent
        set loads [expr {[llength [$net getITerms]] - 1}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set output [output_net $inst]
                dict set parent_of $name $parent
                dict set fanout_of $name [expr {[llength [$output getITerms]] - 1}]
                dict incr buffers_at $level
                lappend next [list $output [expr {$level + 1}] $gate $name]
            } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                dict set parent_of $name $parent
                dict incr gates_at $level
                lappend gates [list $name $level $net $iterm $loads]
                if {$output ne "NULL"} {
                    lappend next [list $output [expr {$level + 1}] $name $name]
                }
            } else {
                lappend sinks [list $name $pin $level $gate $master $net $iterm]
            }
        }
    }
    set queue $next
}

# kinds of sink
# Ungated sinks are the flops behind no gate and the macros' clock pins. The leading digit of a
# kind orders the report.
set kinds [dict create]
set macro_pins [dict create]
set ungated {}
set sink_count 0
foreach sink $sinks {
    lassign $sink name pin level gate master net iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set key [observe_key [$iterm getInst]]
        set kind "2 macro clock pin $key $pin"
        dict lappend macro_pins $key $sink
        lappend ungated $level
    } elseif {[regexp {^observe_(\w+)_gate$} $gate -> key]} {
        set kind "4 observation flops $key"
    } elseif {$gate ne ""} {
        set kind "3 flops behind $gate"
    } elseif {[regexp {mux} $master]} {
        set kind "5 clock mux $name/$pin"
    } else {
        set kind "1 flops, ungated"
        lappend ungated $level
    }
    dict lappend kinds $kind $sink
    incr sink_count
}
set deepest [tcl::mathfunc::max {*}$ungated]

# arrivals at slow
# Scan shift opens every gate, so each sink has an arrival of the same tree. The derates are taken
# off and the wires estimated from the placement.
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
source $::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)/scan_shift.sdc
unset_timing_derate
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement
set arrival [dict create]
foreach pin [concat [get_pins */CLK] [get_pins */?_CLK]] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
        dict set arrival [sta::sta_to_db_pin $pin] $time
    }
}

proc arrival_range {iterms} {
    set times {}
    foreach iterm $iterms {
        if {[dict exists $::arrival $iterm]} {
            lappend times [dict get $::arrival $iterm]
        }
    }
    if {![llength $times]} {
        return "-"
    }
    format "%.3f-%.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc level_range {levels} {
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    expr {$low == $high ? $low : "$low-$high"}
}

set ungated_iterms {}
foreach kind [dict keys $kinds] {
    if {[string match {[12] *} $kind]} {
        foreach sink [dict get $kinds $kind] {
            lappend ungated_iterms [lindex $sink 6]
        }
    }
}
set latest [lindex [split [arrival_range $ungated_iterms] -] 1]

# summary
set cell_count [tcl::mathop::+ 0 {*}[dict values $buffers_at]]
puts [format "core_clk from [$root getName] (u_pad_clk/p2c) in %s: %d buffers and inverters, %d gates, %d sinks" \
    $::env(CLOCK_DB) $cell_count [llength $gates] $sink_count]
puts [format "Deepest ungated sink: level %d, latest ungated arrival %s ns (slow, scan shift, no derates)" $deepest $latest]

# sinks by kind
puts "\nSinks by kind                                             count  level     arrival at slow (ns)"
foreach kind [lsort [dict keys $kinds]] {
    set members [dict get $kinds $kind]
    set levels [lmap sink $members { lindex $sink 2 }]
    set histogram [lmap level [lsort -integer -unique $levels] { format "%d:%d" $level [llength [lsearch -all $levels $level]] }]
    puts [format "  %-55s %5d  %-8s  %-13s  %s" [string range $kind 2 end] [llength $members] [level_range $levels] \
        [arrival_range [lmap sink $members { lindex $sink 6 }]] [join $histogram " "]]
}

# level by level
set observe_at [dict create]
set behind_at [dict create]
set ungated_at [dict create]
set macros_at [dict create]
foreach kind [dict keys $kinds] {
    foreach sink [dict get $kinds $kind] {
        set level [lindex $sink 2]
        switch [string index $kind 0] {
            1 { dict incr ungated_at $level }
            2 { dict incr macros_at $level }
            3 { dict incr behind_at $level }
            4 { dict incr observe_at $level }
        }
    }
}
proc at {counts level} {
    expr {[dict exists $counts $level] ? [dict get $counts $level] : 0}
}
puts "\nLevel  buffers  gates  ungated flops  macro pins  flops behind gates  observation flops"
set top [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
for {set level 0} {$level <= $top} {incr level} {
    puts [format "%5d  %7d  %5d  %13d  %10d  %18d  %17d" $level [at $buffers_at $level] [at $gates_at $level] \
        [at $ungated_at $level] [at $macros_at $level] [at $behind_at $level] [at $observe_at $level]]
}

# observation gates against the deepest ungated sink
puts "\nObservation gates (levels; D = $deepest, the deepest ungated sink)"
puts "  gate                  CLK  macro pin  same net  flops  count  flops-D  CLK net (loads)              arrival gate / macro / flops (ns)"
foreach gate [lsort -index 0 $gates] {
    lassign $gate name level net iterm loads
    if {![regexp {^observe_(\w+)_gate$} $name -> key]} continue
    set pins [dict get $macro_pins $key]
    set pin_levels [lmap sink $pins { lindex $sink 2 }]
    set shared [expr {[lsearch -exact [lmap sink $pins { lindex $sink 5 }] $net] >= 0 ? "yes" : "no"}]
    set flops [dict get $kinds "4 observation flops $key"]
    set flop_levels [lmap sink $flops { lindex $sink 2 }]
    set below [expr {[tcl::mathfunc::max {*}$flop_levels] - $deepest}]
    puts [format "  %-20s %4d  %9s  %8s  %5s  %5d  %+7d  %-28s %s / %s / %s" $name $level [level_range $pin_levels] \
        $shared [level_range $flop_levels] [llength $flops] $below "[$net getName] ($loads)" \
        [arrival_range [list $iterm]] [arrival_range [lmap sink $pins { lindex $sink 6 }]] \
        [arrival_range [lmap sink $flops { lindex $sink 6 }]]]
}

# branch of each observation gate
# Each cell on the way from the pad with the number of loads on its output.
puts "\nBranches from the pad to the observation gates (cell: loads)"
foreach gate [lsort -index 0 $gates] {
    set name [lindex $gate 0]
    if {![string match observe_* $name]} continue
    set chain {}
    set cell [dict get $parent_of $name]
    while {$cell ne ""} {
        set chain [linsert $chain 0 "$cell: [dict get $fanout_of $cell]"]
        set cell [dict get $parent_of $cell]
    }
    puts "  $name ([lindex $gate 4] loads on its CLK net)"
    puts "    [join $chain { > }]"
}
