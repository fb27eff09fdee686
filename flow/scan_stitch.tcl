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
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# flops of the link domain: their clock comes from the link clock mux
set link_flops {}
foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *u_link_clk_mux* [[$iterm getInst] getName]]} {
            lappend link_flops $flop
        }
    }
}

# flops of the SPI domain, whose clock comes from the SPI clock mux
set spi_flops {}
foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *u_spi_clk_mux* [[$iterm getInst] getName]]} {
            lappend spi_flops $flop
        }
    }
}
set domain [dict create]
foreach flop $link_flops {
    dict set domain $flop link
}
foreach flop $spi_flops {
    dict set domain $flop spi
}

# The link and SPI clocks have no common period, so a scan step between their flops would be timed at
# their closest edges in the functional modes. Where a chain steps from one to the other, the next
# core flop down the chain moves in between, since both crossings with the core are bounded.
proc separate_link_spi {members} {
    global domain
    set kind [lmap flop $members { expr {[dict exists $domain $flop] ? [dict get $domain $flop] : "core"} }]
    set moved 0
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        if {[lsort [lrange $kind $index $index+1]] ne {link spi}} continue
        set core [lsearch -start [expr {$index + 2}] $kind core]
        if {$core < 0} {
            error "no core flop to put between [[lindex $members $index] getName] and [[lindex $members $index+1] getName]"
        }
        set members [linsert [lreplace $members $core $core] [expr {$index + 1}] [lindex $members $core]]
        set kind [linsert [lreplace $kind $core $core] [expr {$index + 1}] core]
        incr moved
    }
    list $members $moved
}

proc pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

# Each chain starts on the link-domain flop nearest its input pad, so that in the functional modes the
# path from in_data[i] into the chain stays inside the input link's budget.
set starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [centre [pad_of "in_data\[$chain\]"]] pad_x pad_y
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

# Chain i takes the i-th of eight horizontal bands of equal flop count, counted from the south, as its
# pads are on both sides. Inside its band a chain runs in rings of 40 um around its output pad, from the
# farthest ring to the nearest and back and forth within a ring, so that it ends beside out_data[i].
set rest [lmap flop $flops {
    if {$flop in $starts} continue
    list [lindex [centre $flop] 1] $flop
}]
set rest [lmap entry [lsort -integer -index 0 $rest] { lindex $entry 1 }]
set ring_width [expr {round(40.0 * $dbu)}]
set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $rest] / $chains}]
    set last [expr {($chain + 1) * [llength $rest] / $chains - 1}]
    lassign [centre [pad_of "out_data\[$chain\]"]] pad_x pad_y
    set keyed {}
    foreach flop [lrange $rest $first $last] {
        lassign [centre $flop] x y
        set ring [expr {int(hypot($x - $pad_x, $y - $pad_y) / $ring_width)}]
        lappend keyed [list $ring [expr {$ring % 2 ? -$y : $y}] $flop]
    }
    set keyed [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]]
    lappend chain_members [linsert [lmap entry $keyed { lindex $entry 2 }] 0 [lindex $starts $chain]]
}

set test_mode [pad_core_net test_mode p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [separate_link_spi [lindex $chain_members $chain]] members moved
    if {$moved} {
        puts "Scan chain $chain: $moved steps between the link and SPI domains taken apart"
    }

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
# as a constant in the functional modes and would merge its branches. Cells and nets of the tree
# get different names, since the netlist must not use one name for both.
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

    # A group closes at eight loads, or where the next load lies more than two bands away, as at
    # the end of a band or across a macro. One leaf that spanned a bank broke the slew limit.
    set groups {}
    set group {}
    foreach inst $ordered {
        lassign [centre $inst] x y
        if {[llength $group] > 0} {
            lassign [centre [lindex $group 0]] first_x first_y
            if {[llength $group] == 8 || abs($x - $first_x) + abs($y - $first_y) > 2 * $band} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $inst
    }
    lappend groups $group

    set next {}
    set count 0
    foreach group $groups {
        set index "${level}_$count"
        incr count
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf$index"]
        set net [odb::dbNet_create $block "scan_en_net$index"]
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
    if {[llength $next] >= [llength $loads]} {
        error "scan enable tree level $level does not gather its [llength $loads] loads"
    }
    puts "Scan enable tree level $level: [llength $next] buffers"
    set loads $next
    incr level
}

# The pad's core output is weak: a strong buffer at the core edge beside the pad drives the root.
set root_net [odb::dbNet_create $block scan_en_root]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_pad_buf]
[$root findITerm A] connect $scan_en
[$root findITerm X] connect $root_net
lassign [centre [pad_of scan_en]] x y
$root setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}] [$core yMin]
$root setPlacementStatus PLACED
lappend tree $root $root_net
foreach object $tree {
    $object setDoNotTouch 1
}
