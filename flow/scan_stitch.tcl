# Scan stitching by location: eight balanced chains from in_data[i] to out_data[i], and a buffer tree
# from scan_en to every scan enable pin. Sourced after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc pad_core_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [[$pad findITerm $pin] getNet]
        }
    }
    error "no pad on port $port"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders instances along horizontal bands of the given height, left to right and back, so that
# neighbours in the list are neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]] { lindex $entry 2 }
}

# chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set ordered [serpentine $flops [expr {round(40.0 * $dbu)}]]

# flops of the link domain: their clock comes from the link clock mux
set link_flops {}
foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *u_link_clk_mux* [[$iterm getInst] getName]]} {
            lappend link_flops $flop
        }
    }
}

# Each chain starts on the link-domain flop nearest its input pad, so that in the functional modes the
# path from in_data[i] into the chain stays inside the input link's budget.
set starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [pad_core_net "in_data\[$chain\]" p2c]
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] pad_x pad_y
        }
    }
    set nearest ""
    set distance inf
    foreach flop $link_flops {
        lassign [centre $flop] x y
        set d [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$d < $distance && $flop ni $starts} {
            set nearest $flop
            set distance $d
        }
    }
    lappend starts $nearest
}
set ordered [lmap flop $ordered {
    if {$flop in $starts} continue
    set flop
}]
set test_mode [pad_core_net test_mode p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $chains}]
    set last [expr {($chain + 1) * [llength $ordered] / $chains - 1}]
    set members [linsert [lrange $ordered $first $last] 0 [lindex $starts $chain]]

    # A chain never ends on a synchronizer's first stage: such a flop moves one place up.
    while {[string match *u_stage1 [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [pad_core_net "in_data\[$chain\]" p2c]
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[[$flop getName]]"]
            $q connect $net
        }
        set previous [$q getNet]
    }

    # The chain's end goes onto out_data[chain] through a mux on test_mode at the pad.
    set pad_net [pad_core_net "out_data\[$chain\]" c2p]
    set function_net [odb::dbNet_create $block "scan_out${chain}_function"]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $function_net
        }
    }
    set mux [odb::dbInst_create $block $mux_master "scan_out${chain}_mux"]
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $pad_net
    foreach iterm [$pad_net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            lassign [centre [$iterm getInst]] x y
        }
    }
    set core [$block getCoreArea]
    $mux setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    $mux setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# scan enable tree
# Every scan enable pin hangs on a tree of buffers with at most eight loads each, built bottom up
# from clusters of neighbouring loads. The tree is kept out of the timing repairs, which see scan_en
# as a constant in the functional modes and would merge its branches.
set scan_en [pad_core_net scan_en p2c]
foreach flop $flops {
    [$flop findITerm SCE] connect $scan_en
}
set loads [lmap iterm [$scan_en getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set level 0
set tree {}
while {[llength $loads] > 8} {
    set band [expr {round(sqrt([$core dx] * double([$core dy]) * 8 / [llength $loads]))}]
    set insts [lsort -unique [lmap iterm $loads { $iterm getInst }]]
    set ordered [serpentine $insts $band]
    set next {}
    for {set start 0} {$start < [llength $ordered]} {incr start 8} {
        set group [lrange $ordered $start [expr {$start + 7}]]
        set name "scan_en_tree${level}_[expr {$start / 8}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $scan_en && ![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_en
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [$buffer findITerm A]
    }
    puts "Scan enable tree level $level: [llength $next] buffers"
    set loads $next
    incr level
}
foreach object $tree {
    $object setDoNotTouch 1
}
