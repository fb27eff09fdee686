# Observation points on the macros' inputs, a DFT step that the layout setting observe_macro_inputs
# turns on; without it every proc here returns at once

proc observe_enabled {} {
    source flow/config/$::env(CONFIG).tcl
    expr {[info exists observe_macro_inputs] && $observe_macro_inputs}
}

proc observe_key {macro} {
    set name [$macro getName]
    if {[regexp {u_ring\.g_macro\\?\[(\d+)\\?\]} $name -> index]} {
        return ring$index
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        return bank$index
    }
    if {[regexp {u_loop\.} $name]} {
        return loop
    }
    error "no observation key for macro $name"
}

proc observe_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc observe_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# buffers and delay cells, through which a tap may see a net
proc observe_is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc observe_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A net is constant where a tie cell drives it, directly or through buffers and inverters.
proc observe_constant {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [observe_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return 0
        }
        set net [observe_input_net $inst]
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

proc observe_pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc observe_property {object name} {
    set property [odb::dbStringProperty_find $object $name]
    if {$property eq "NULL"} {
        return ""
    }
    return [$property getValue]
}

# tree cells of one macro by tree number: flop, tie and XOR cells
proc observe_trees {key} {
    set trees [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^observe_${key}_t(\\d+)_(flop|tie|x\\d+)\$" [$inst getName] -> tree role]} {
            set tree [scan $tree %d]
            if {[string match x* $role]} {
                set xors [expr {[dict exists $trees $tree xors] ? [dict get $trees $tree xors] : {}}]
                dict set trees $tree xors [linsert $xors end $inst]
            } else {
                dict set trees $tree $role $inst
            }
        }
    }
    return $trees
}

# The nets a tree reads, found from the flop's D pin back through its own XOR cells and through any
# buffer or delay cell that a repair put in between.
proc observe_leaves {key tree flop} {
    set leaves {}
    set stack [list [[$flop findITerm D] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} continue
        set driver [observe_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp "^observe_${key}_t0*${tree}_x\\d+\$" [$inst getName]]} {
                lappend stack [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]
                continue
            }
        }
        lappend leaves $net
    }
    return $leaves
}

# the pin's net as a tap sees it: a tap on a buffer whose input is the pin's net reads that net
proc observe_seen_net {net nets} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[dict exists $nets $net]} {
            return $net
        }
        set driver [observe_driver $net]
        if {$driver eq "" || ![observe_is_buffer [$driver getInst]]} {
            return ""
        }
        set net [observe_input_net [$driver getInst]]
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# A buffer or delay cell whose output has lost its last load goes, and so on up its input.
proc observe_prune {net} {
    while {$net ne "" && $net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver [observe_driver $net]
        if {$driver eq "" || ![observe_is_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [observe_input_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::observe_pruned
        set net $input
    }
}

# A balanced XOR tree over the given nets into the flop's D pin, reusing the tree's XOR cells
proc observe_build {key tree flop xors nets} {
    set block [ord::get_db_block]
    set xor_master [[ord::get_db] findMaster sg13g2_xor2_1]
    set old_inputs {}
    set internal {}
    foreach xor $xors {
        $xor setDoNotTouch 0
        set output [[$xor findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend internal [$output getName]
        }
        foreach pin {A B} {
            set iterm [$xor findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_inputs [[$iterm getNet] getName]
                $iterm disconnect
            }
        }
    }
    set d [$flop findITerm D]
    if {[$d getNet] ne "NULL"} {
        lappend old_inputs [[$d getNet] getName]
        $d disconnect
    }

    # XOR cells: one fewer than the nets
    set xors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $xors]
    set next 0
    foreach xor $xors {
        regexp {_x(\d+)$} [$xor getName] -> index
        set next [expr {max($next, [scan $index %d] + 1)}]
    }
    set need [expr {[llength $nets] - 1}]
    while {[llength $xors] > $need} {
        set xor [lindex $xors end]
        set xors [lrange $xors 0 end-1]
        odb::dbInst_destroy $xor
    }
    lassign [$flop getLocation] x y
    while {[llength $xors] < $need} {
        while {[$block findInst [format "observe_%s_t%02d_x%d" $key $tree $next]] ne "NULL"
               || [$block findNet [format "observe_%s_t%02d_n%d" $key $tree $next]] ne "NULL"} {
            incr next
        }
        set xor [odb::dbInst_create $block $xor_master [format "observe_%s_t%02d_x%d" $key $tree $next]]
        [$xor findITerm X] connect [odb::dbNet_create $block [format "observe_%s_t%02d_n%d" $key $tree $next]]
        $xor setLocation $x $y
        $xor setPlacementStatus PLACED
        lappend xors $xor
        incr next
    }

    # A reused XOR cell stays where its old nets had put it, which may be far from the new ones: one
    # 820 um away broke the slew limit at a bank's data pins. Every cell of a rebuilt tree starts at
    # its flop, beside the pins, and the detailed placement legalizes it there.
    foreach xor $xors {
        $xor setLocation $x $y
    }

    # pairs level by level
    # The timing repair rebuilt the trees into other cells, so the XOR cells are dont_touch.
    set level $nets
    set used 0
    while {[llength $level] > 1} {
        set joined {}
        foreach {a b} $level {
            if {$b eq ""} {
                lappend joined $a
                continue
            }
            set xor [lindex $xors $used]
            incr used
            [$xor findITerm A] connect $a
            [$xor findITerm B] connect $b
            $xor setDoNotTouch 1
            lappend joined [[$xor findITerm X] getNet]
        }
        set level $joined
    }
    $d connect [lindex $level 0]

    # what the change left without loads, then the tree's own nets left without a driver or a load
    foreach name [lsort -unique $old_inputs] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            observe_prune $net
        }
    }
    foreach name $internal {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driven 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr driven
            } else {
                incr loads
            }
        }
        if {!$driven || !$loads} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }
}

# Taps follow the pins' nets: each live pin's net has exactly one tap among its macro's trees, a
# tree holds one to eight nets, and a net that gains a tap goes to the tree of its first pin, or
# the nearest tree with room. Only trees whose nets change are rebuilt.
proc observe_retap {{stage ""}} {
    if {![observe_enabled]} {
        return
    }
    set ::observe_pruned 0
    set taps 0
    set moved 0
    set rebuilt 0
    set tree_count 0
    set xor_count 0
    foreach macro [observe_macros] {
        set key [observe_key $macro]
        set pins [observe_property $macro observe_pins]
        if {$pins eq ""} {
            error "macro [$macro getName] has no observation pins"
        }

        # live pins by net, in pin order
        set nets [dict create]
        foreach pin $pins {
            set net [[$macro findITerm $pin] getNet]
            if {$net eq "NULL" || [observe_constant $net]} continue
            dict lappend nets $net $pin
        }

        # current leaves, each net kept in the first tree that reads it
        set trees [observe_trees $key]
        set assigned [dict create]
        set home [dict create]
        foreach tree [lsort -integer [dict keys $trees]] {
            set flop [dict get $trees $tree flop]
            foreach pin [observe_property $flop observe_home] {
                dict set home $pin $tree
            }
            set old($tree) {}
            set keep($tree) {}
            foreach net [observe_leaves $key $tree $flop] {
                set seen [observe_seen_net $net $nets]
                lappend old($tree) $seen
                if {$seen ne "" && ![dict exists $assigned $seen]} {
                    dict set assigned $seen $tree
                    lappend keep($tree) $seen
                }
            }
        }
        set order [lsort -integer [dict keys $trees]]

        # untapped nets to their first pin's tree, or the nearest tree with room
        dict for {net net_pins} $nets {
            if {[dict exists $assigned $net]} continue
            set first [dict get $home [lindex $net_pins 0]]
            set best ""
            foreach tree $order {
                if {[llength $keep($tree)] >= 8} continue
                if {$best eq "" || abs($tree - $first) < abs($best - $first)} {
                    set best $tree
                }
            }
            if {$best eq ""} {
                error "macro [$macro getName]: no tree has room for net [$net getName]"
            }
            lappend keep($best) $net
            dict set assigned $net $best
            incr moved
        }

        # an empty tree takes a net from its nearest neighbour with two or more
        foreach tree $order {
            if {[llength $keep($tree)] > 0} continue
            set best ""
            foreach other $order {
                if {[llength $keep($other)] < 2} continue
                if {$best eq "" || abs($other - $tree) < abs($best - $tree)} {
                    set best $other
                }
            }
            if {$best eq ""} {
                error "macro [$macro getName]: more trees than nets"
            }
            set keep($tree) [list [lindex $keep($best) end]]
            set keep($best) [lrange $keep($best) 0 end-1]
            incr moved
        }

        # rebuild the changed trees, their nets in pin order
        set position [dict create]
        set index 0
        foreach pin $pins {
            dict set position $pin [incr index]
        }
        foreach tree $order {
            set sorted [lsort -integer -index 0 [lmap net $keep($tree) {
                list [dict get $position [lindex [dict get $nets $net] 0]] $net
            }]]
            set keep($tree) [lmap entry $sorted { lindex $entry 1 }]
            incr taps [llength $keep($tree)]
            incr tree_count
            if {[lsort $keep($tree)] ne [lsort $old($tree)]} {
                set xors [expr {[dict exists $trees $tree xors] ? [dict get $trees $tree xors] : {}}]
                observe_build $key $tree [dict get $trees $tree flop] $xors $keep($tree)
                incr rebuilt
            }
            incr xor_count [expr {[llength $keep($tree)] - 1}]
        }
        unset old keep
    }
    puts [format "Observation%s: %d taps in %d trees with %d XOR cells, %d taps placed anew, %d trees rebuilt, %d cells pruned" \
        [expr {$stage eq "" ? "" : " ($stage)"}] $taps $tree_count $xor_count $moved $rebuilt $::observe_pruned]
}

# Trees, flops, ties and one clock gate per macro, before global placement, with the flops beside the
# pins that they observe. Each macro gets one tree for every eight of its live input pins, so the
# trees still have room when repairs give every pin a net of its own. Inserted after the global
# placement instead, the trees left 0.481 ns of setup after the ECO against 0.674 ns when inserted
# before it, in two runs of one revision; neither global route overflowed.
proc observe_insert {} {
    if {![observe_enabled]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set low_master [[ord::get_db] findMaster sg13g2_tielo]
    set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
    set test_mode ""
    foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set test_mode [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    if {$test_mode eq ""} {
        error "no pad on port test_mode"
    }

    foreach macro [observe_macros] {
        set key [observe_key $macro]

        # live input pins: no clock, no constant, along the pin edge
        set live {}
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[string match *_CLK [$mterm getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [observe_constant $net]} continue
            lappend live [list [observe_pin_x $iterm] [$mterm getName]]
        }
        set live [lsort -integer -index 0 $live]
        set pins [lmap entry $live { lindex $entry 1 }]
        odb::dbStringProperty_create $macro observe_pins $pins

        set box [$macro getBBox]

        # clock gate, open in test mode alone
        set clock [[$macro findITerm A_CLK] getNet]
        set gate [odb::dbInst_create $block $gate_master observe_${key}_gate]
        set gated [odb::dbNet_create $block observe_${key}_clock]
        set low [odb::dbInst_create $block $low_master observe_${key}_gate_tie]
        set low_net [odb::dbNet_create $block observe_${key}_gate_low]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm GATE] connect $test_mode
        [$gate findITerm SCE] connect $low_net
        [$low findITerm L_LO] connect $low_net
        [$gate findITerm GCLK] connect $gated
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach cell [list $gate $low] {
            $cell setLocation $middle [observe_row_y $macro 3]
            $cell setPlacementStatus LOCKED
        }

        # a flop and its tie for every eight pins, beside them
        set tree 0
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $live $first [expr {$first + 7}]]
            set x [expr {round(([lindex $group 0 0] + [lindex $group end 0]) / 2.0)}]
            set flop [odb::dbInst_create $block $flop_master [format "observe_%s_t%02d_flop" $key $tree]]
            set tie [odb::dbInst_create $block $tie_master [format "observe_%s_t%02d_tie" $key $tree]]
            set high [odb::dbNet_create $block [format "observe_%s_t%02d_high" $key $tree]]
            [$tie findITerm L_HI] connect $high
            [$flop findITerm RESET_B] connect $high
            [$flop findITerm CLK] connect $gated
            [$flop findITerm Q] connect [odb::dbNet_create $block [format "observe_%s_t%02d_q" $key $tree]]
            odb::dbStringProperty_create $flop observe_home [lmap entry $group { lindex $entry 1 }]
            $flop setLocation $x [observe_row_y $macro 2]
            $tie setLocation $x [observe_row_y $macro 1]
            foreach cell [list $flop $tie] {
                $cell setPlacementStatus LOCKED
            }
            incr tree
        }
    }
    observe_retap insertion
}

# Global placement takes the flops, ties and gates where the insertion put them, so that it spreads
# the other cells round them and pulls each tree's XOR cells between its pins and its flop. The
# cells are free again for the repairs and the legalization.
proc observe_release {} {
    if {![observe_enabled]} {
        return
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^observe_\w+_(flop|tie|gate|gate_tie)$} [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# y of the n-th row of cells outside the halo on the macro's pin edge
proc observe_row_y {macro index} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set row [expr {round(3.78 * $dbu)}]
    set gap [expr {round(12.0 * $dbu)}]
    set box [$macro getBBox]
    set pin [[$macro findITerm [lindex [observe_property $macro observe_pins] 0]] getBBox]
    if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        return [expr {[$box yMax] + $gap + $index * $row}]
    }
    expr {[$box yMin] - $gap - ($index + 1) * $row}
}

# cells and their area, for the floorplan's report
proc observe_report {} {
    set count 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match observe_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr count
        }
    }
    list $count $area
}

# Area of the observation points before they exist, from the live pins of the synthesized netlist:
# a flop and a tie for every eight pins, an XOR cell for every pin beyond the first of each tree
# (the most there can be, with every pin on a net of its own) and a gate with its tie per macro
proc observe_estimate {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area {}
    foreach name {sg13g2_sdfrbpq_1 sg13g2_tiehi sg13g2_xor2_1 sg13g2_slgcp_1 sg13g2_tielo} {
        set master [[ord::get_db] findMaster $name]
        dict set area $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set trees 0
    set pins 0
    set macros 0
    foreach macro [observe_macros] {
        set live 0
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[string match *_CLK [$mterm getName]]} continue
            if {[$iterm getNet] eq "NULL" || [observe_constant [$iterm getNet]]} continue
            incr live
        }
        incr trees [expr {($live + 7) / 8}]
        incr pins $live
        incr macros
    }
    set total [expr {$trees * ([dict get $area sg13g2_sdfrbpq_1] + [dict get $area sg13g2_tiehi])
        + ($pins - $trees) * [dict get $area sg13g2_xor2_1]
        + $macros * ([dict get $area sg13g2_slgcp_1] + [dict get $area sg13g2_tielo])}]
    list $pins $trees $total
}

# Gates fed from the clock root, a layout setting (observe_gates_near_root) on top of the
# observation points. Left on the core clock net, the gates are sinks of its tree, and the builder
# balances every other sink against each gate and the two buffer levels behind it. With the setting
# the gates leave the net before the tree is built, and get a tree of their own from the clock pad
# once it stands, so that the core tree no longer waits for them. Their flops then come before
# their macro's clock pin, or at most about 30 ps after it.
proc observe_root_fed {} {
    source flow/config/$::env(CONFIG).tcl
    expr {[observe_enabled] && [info exists observe_gates_near_root] && $observe_gates_near_root}
}

proc observe_detach_gates {} {
    if {![observe_root_fed]} {
        return
    }
    set block [ord::get_db_block]
    foreach macro [observe_macros] {
        [[$block findInst observe_[observe_key $macro]_gate] findITerm CLK] disconnect
    }
}

proc observe_attach_gates {} {
    if {![observe_root_fed]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]

    # The gates' own buffer stands beside the first buffer of the core clock tree, so that the pad's
    # net stays short. Placed by the tool, it went to the middle of the gates, and its wire slowed
    # the pad's edge into the whole tree by 0.14 ns.
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # gates on the clock pad's net, then that buffer between
    set pins {}
    set gated {}
    foreach macro [observe_macros] {
        set key [observe_key $macro]
        [[$block findInst observe_${key}_gate] findITerm CLK] connect $root
        lappend pins [get_pins -of_objects [get_cells observe_${key}_gate] -filter "name == CLK"]
        lappend gated observe_${key}_clock
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
        -buffer_name observe_root_buffer -net_name observe_root]
    set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    puts "Observation gates: [llength $pins] on $root_net, behind [get_full_name $buffer] at $location um"

    # a tree of their own from that buffer to the gates, and one behind each gate
    clock_tree_synthesis -clk_nets [concat [list $root_net] $gated] -max_slew 0.16 -max_sink_slew 0.2
}
