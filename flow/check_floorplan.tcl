# Floorplan and scan check of a placed layout (DEF): utilization, keep-out, pad sides, macros, scan
# chains and routing layers. Every miss is printed, and the run exits with 1 if there is any.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
# the shapes of a routed wire, each a box with its layer
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {1} {
        set shape [odb::dbShape]
        if {![$itr next $shape]} break
        lappend shapes $shape
    }
    return $shapes
}

proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc overlap {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# targets, and the configuration's outline and ring
set utilization_start 52.0
source flow/config/$::env(CONFIG).tcl
set utilization_max 60.0
set chains 8
set chain_spread 0.02
set signal_layers {Metal2 Metal5}

# keep-out: the northeast square of the core, one sixteenth of its area, on the row and site grid
set core [$block getCoreArea]
set side [expr {sqrt([um [$core dx]] * [um [$core dy]] / 16.0)}]
set kx0 [expr {[$core xMax] - round(ceil($side / 0.48) * 0.48 * $dbu)}]
set ky0 [expr {[$core yMax] - round(ceil($side / 3.78) * 3.78 * $dbu)}]
set kx1 [$core xMax]
set ky1 [$core yMax]
set keepout_area [expr {[um [expr {$kx1 - $kx0}]] * [um [expr {$ky1 - $ky0}]]}]

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set blocked 1
    }
}
if {!$blocked} {
    miss "no placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $obstructed} {
        miss "no routing blockage on $layer covers the keep-out"
    }
}

# cells, utilization and the keep-out
# The observation points came after the outline was fixed, so the utilization is judged without them
# and reported with them on a line of its own.
set cell_area 0.0
set macro_area 0.0
set observe_area 0.0
set observe_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set box [$inst getBBox]
    if {[string match PAD* $type] || $type eq "COVER"} continue
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {[string match observe_* [$inst getName]]} {
        set observe_area [expr {$observe_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr observe_cells
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[overlap $box $kx0 $ky0 $kx1 $ky1]} {
        miss "instance [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlap [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        miss "row [$row getName] reaches into the keep-out"
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]] - $keepout_area)}]
puts [format "Utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2; start %.0f%%, at most %.0f%%)" \
    $utilization $cell_area $macro_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}] \
    $utilization_start $utilization_max]
if {$utilization > $utilization_max || $utilization < $utilization_start - 1.0} {
    miss [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization [expr {$utilization_start - 1}] $utilization_max]
}
if {$observe_cells} {
    set with_observe [expr {100.0 * ($cell_area + $observe_area + $macro_area) / ([um [$core dx]] * [um [$core dy]] - $keepout_area)}]
    puts [format "Utilization with the observation points: %.1f%% (%d cells, %.0f um2)" $with_observe $observe_cells $observe_area]
    if {$with_observe > $utilization_max} {
        miss [format "utilization with the observation points %.1f%% over %.0f%%" $with_observe $utilization_max]
    }
}

# wires, vias and pins in the keep-out
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap $shape $kx0 $ky0 $kx1 $ky1]} {
                miss "supply shape of [$net getName] in the keep-out at [um [$shape xMin]] [um [$shape yMin]]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlap $box $kx0 $ky0 $kx1 $ky1]} {
            foreach shape [wire_shapes $wire] {
                if {[overlap $shape $kx0 $ky0 $kx1 $ky1]} {
                    miss "wire of [$net getName] in the keep-out"
                    break
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap $box $kx0 $ky0 $kx1 $ky1]} {
                miss "pin of [$bterm getName] in the keep-out"
            }
        }
    }
}

# outline: the configuration's core, inside a pad ring of 370 um rounded up to whole sites and rows
set core_x0 [expr {round(ceil(370.0 / 0.48) * 0.48 * $dbu)}]
set core_y0 [expr {round(ceil(370.0 / 3.78) * 3.78 * $dbu)}]
set want [list $core_x0 $core_y0 [expr {$core_x0 + round($core_width * $dbu)}] [expr {$core_y0 + round($core_height * $dbu)}]]
set got [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$got ne $want} {
    miss "core ([join [lmap value $got { um $value }] { }]) is not the outline of $::env(CONFIG) ([join [lmap value $want { um $value }] { }])"
}
set die [$block getDieArea]
set want_die [list 0 0 [expr {[lindex $want 2] + $core_x0}] [expr {[lindex $want 3] + $core_y0}]]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $want_die} {
    miss "die [um [$die dx]] x [um [$die dy]] um is not the outline of $::env(CONFIG)"
}

# die: taller than wide, at most 1.3:1
set aspect [expr {[$die dy] / double([$die dx])}]
puts [format "Die: %.1f x %.1f um (%.3f:1)" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.0 || $aspect > 1.3} {
    miss [format "die aspect %.3f:1 outside 1 to 1.3" $aspect]
}

# pads by side
proc side_of {inst} {
    set die [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    return core
}
proc pad_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { return "" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set expected {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend expected "in_data\[$bit\]" west "out_data\[$bit\]" east
}
lappend expected in_valid west out_valid east
foreach port {clk link_clk rst_n link_rst_n spi_sclk spi_cs_n spi_mosi spi_miso scan_en test_mode} {
    lappend expected $port south
}
foreach {port want} $expected {
    set pad [pad_of $port]
    if {$pad eq ""} {
        miss "port $port has no pad"
    } elseif {[set got [side_of $pad]] ne $want} {
        miss "pad of $port is on the $got side, not $want"
    } elseif {$want eq "east" && [[$pad getBBox] yMax] > $ky0} {
        miss "output pad of $port is not below the keep-out"
    }
}
set supplies [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} {
        dict incr supplies "[side_of $inst] [string tolower $kind]"
        lappend supply_pads $inst
    }
}
foreach {key want} {"west vdd" 2 "west vss" 2 "east vdd" 2 "east vss" 2 "south vdd" 1 "south vss" 1
    "south iovdd" 2 "south iovss" 2 "north vdd" 1 "north vss" 1 "north iovdd" 2 "north iovss" 2} {
    set got [expr {[dict exists $supplies $key] ? [dict get $supplies $key] : 0}]
    if {$got != $want} {
        miss "$got [lindex $key 1] pads on the [lindex $key 0] side, not $want"
    }
}
# order along the sides: link_clk at the west end of the south side, clk in its centre, the west
# supply pads south of the input link, two east supply pads facing the keep-out
set south_pads [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [side_of $inst] ne "south"} continue
    list [[$inst getBBox] xMin] $inst
}]]
if {[lindex $south_pads 0 1] ne [pad_of link_clk]} {
    miss "link_clk is not at the west end of the south side"
}
set clk_box [[pad_of clk] getBBox]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clk_box xMin] + [$clk_box xMax]) / 2 - $centre) > 120 * $dbu} {
    miss "clk is not in the centre of the south side"
}
set lowest_input [tcl::mathfunc::min {*}[lmap port [concat in_valid [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat "in_data\[$bit\]" }]] {
    [[pad_of $port] getBBox] yMin
}]]
set facing 0
foreach inst $supply_pads {
    set box [$inst getBBox]
    if {[side_of $inst] eq "west" && [$box yMin] > $lowest_input} {
        miss "west supply pad [$inst getName] is not south of the input link"
    }
    if {[side_of $inst] eq "east" && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        incr facing
    }
}
if {$facing != 2} {
    miss "$facing east supply pads face the keep-out, not 2"
}

foreach first $supply_pads {
    foreach second $supply_pads {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] <= [$b xMax] && [$a xMax] >= [$b xMin] && [$a yMin] <= [$b yMax] && [$a yMax] >= [$b yMin]} {
            miss "supply pads [$first getName] and [$second getName] abut without a filler"
        }
    }
}

# macros: placed and fixed, inside the core, not rotated, no overlap
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        miss "macro [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        miss "macro [$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first ne $second && [overlap [$first getBBox] {*}[lmap side {xMin yMin xMax yMax} { [$second getBBox] $side }]]} {
            miss "macros [$first getName] and [$second getName] overlap"
        }
    }
}
set ring_masters [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] RM_IHPSG13_1P_256x64_c2_bm_bist]]
set bank_masters [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] RM_IHPSG13_2P_256x32_c2_bm_bist]]
if {$ring_masters != 2 * $ring_pairs + 1 || $bank_masters != 4} {
    miss "$ring_masters single-port and $bank_masters two-port macros, not [expr {2 * $ring_pairs + 1}] and 4"
}
puts "Macros: [llength $macros] ($ring_pairs ring pairs)"

# scan chains: from in_data[i] through the scan data pins to the scan-out mux of out_data[i]
# Repairs may put buffers, inverter pairs or delay cells into any of these nets, so a net is followed
# through every cell with one input and one output.
proc through_cell {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] getType] eq "CORE"}
}
proc reached_pins {net pin_name} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                lappend found $iterm
            } elseif {[through_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set pad [pad_of "in_data\[$chain\]"]
    if {$pad eq ""} continue
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last ""
    while {$length <= $scan_flops} {
        set next [reached_pins $net SCD]
        if {[llength $next] != 1} break
        set last [[lindex $next 0] getInst]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    lappend lengths $length
    incr stitched $length
    if {$length == 0} {
        miss "chain $chain has no flops"
        continue
    }
    if {[string match *u_stage1 [$last getName]]} {
        miss "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    set out_net [[[pad_of "out_data\[$chain\]"] findITerm c2p] getNet]
    set reaches 0
    foreach iterm [reached_pins $net A1] {
        if {![string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} continue
        set mux_out [[[$iterm getInst] findITerm X] getNet]
        if {$mux_out eq $out_net || [llength [lsearch -exact [lmap pin [reached_pins $mux_out c2p] { $pin getNet }] $out_net]]} {
            set reaches 1
        }
    }
    if {!$reaches} {
        miss "chain $chain does not reach out_data\[$chain\]"
    }
}
puts "Scan chains: [llength $lengths], lengths $lengths, $stitched of $scan_flops flops"
if {[llength $lengths] != $chains} {
    miss "[llength $lengths] chains, not $chains"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread * $scan_flops / $chains} {
    miss "chains are not balanced: $lengths"
}
if {$stitched != $scan_flops} {
    miss "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}

# scan enable: every scan flop's enable hangs on a tree from scan_en with at most 8 loads a net
set root [[[pad_of scan_en] findITerm p2c] getNet]
set enabled 0
foreach iterm [reached_pins $root SCE] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr enabled
    }
}
puts "Scan enable: $enabled of $scan_flops flops"
if {$enabled != $scan_flops} {
    miss "[expr {$scan_flops - $enabled}] scan flops have their enable off the scan_en tree"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
    if {$loads > 8 && [llength [reached_pins $net SCE]] > 0 && [$net getName] ne [$root getName]} {
        miss "scan enable net [$net getName] drives $loads pins"
    }
}

# routing layers: the flow routes signals on Metal2 to Metal5, and no signal wire lies elsewhere
set settings [exec grep -h {^ *set_routing_layers} {*}[glob flow/*.tcl]]
foreach line [split $settings \n] {
    if {![regexp {\-signal\s+(\S+)-(\S+)} $line -> low high] || [list $low $high] ne $signal_layers} {
        miss "flow setting '[string trim $line]' differs from signals on [join $signal_layers -]"
    }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
            miss "signal net [$net getName] has a wire on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# supplies: every supply pin is on a net, and the core grid joins every shape of VDD and VSS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            miss "supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
        }
    }
}
# Before detailed placement the cells do not sit on the rails yet, so only the grid itself is checked.
set grid_stage [expr {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY) ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
        miss "grid of $net: $message"
    }
}

if {$misses} {
    puts "Floorplan check: $misses misses"
    exit 1
}
puts "Floorplan check: passed"
