# Metal-only ECO 1 on the release 2.1 final database: the loop hold (CTRL bit 2) built from spare
# cells. No cell is added, removed, moved or resized; only the inputs of spare cells are taken off
# their tie cells and joined to nets chosen here by query, and only the changed nets are routed.

read_db $::env(ECO_BASE)/final.odb
source flow/setup.tcl

# typical corner, for the clock-pin slew limit
set typ_libs [concat $::env(TYP_LIBS) $::env(TYP_MACRO_LIBS)]
foreach lib $typ_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_modes $::all_modes
define_scene func_typ -mode func -liberty $typ_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's fanout limit of 8 holds on clock nets too.
set max_loads 8

proc fail {message} {
    puts "ECO1: FAIL, $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc um {point} {
    format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

# the input pin of a cell that sits on a net
proc pin_on_net {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return $iterm
        }
    }
    fail "[$inst getName] has no input on [$net getName]"
}

# Registers of the release layout
set intake_flop [find_inst {u_core.u_spi_regs.ctrl_intake_en$_DFFE_PN0P_}]
set force_flop [find_inst {u_core.u_spi_regs.ctrl_cg_force$_DFFE_PN0P_}]
set read_flop [find_inst {u_core.u_spi_regs.ack_data[2]$_DFFE_PP_}]
set zero_flop [find_inst {u_core.u_loop.zero$_DFFE_PN0P_}]
set wdata_flop [find_inst {u_core.u_spi_slave.req_wdata[2]$_DFFE_PP0P_}]
set res_zero_flop [find_inst {u_core.u_disc.res_zero$_DFFE_PN0P_}]

# CTRL write enable
# Both CTRL bits load through an o21ai whose inputs share the active-low write enable of the CTRL
# address. That enable is a NAND of the address decode and the write strobe, which the KP and KI
# registers share.
set intake_next [driver_inst [pin_net $intake_flop D]]
set force_next [driver_inst [pin_net $force_flop D]]
set shared {}
foreach net [input_nets $intake_next] {
    if {$net in [input_nets $force_next]} {
        lappend shared $net
    }
}
if {[llength $shared] != 1} {
    fail "the CTRL bits share [llength $shared] load nets, not one"
}
set write_enable_n [lindex $shared 0]
set enable_gate [driver_inst $write_enable_n]
if {[master_of $enable_gate] ne "sg13g2_nand2_1"} {
    fail "the CTRL write enable comes from [master_of $enable_gate], not a NAND2"
}

# CTRL address decode: the enable NAND's input that is not the write strobe, the strobe being the
# one whose gate also reads the request's read flag
set read_flag [pin_net [find_inst {u_core.u_spi_slave.req_read$_DFFE_PP0P_}] Q]
set decode {}
foreach net [input_nets $enable_gate] {
    if {$read_flag ni [input_nets [driver_inst $net]]} {
        lappend decode $net
    }
}
if {[llength $decode] != 1} {
    fail "found [llength $decode] CTRL address decodes"
}
set address_ctrl [lindex $decode 0]

# read data of bit 2
# ack_data[2] loads through an inverted a22oi of the read strobe, its complement and the register
# itself; the strobe's copies all go back through buffers and inverters to the gate that reads the
# request's read flag, and the remaining input is the read value.
proc chain_source {net} {
    while {1} {
        set driver [driver_inst $net]
        if {![regexp {^sg13g2_(buf|inv)_} [master_of $driver]]} {
            return $net
        }
        set net [lindex [input_nets $driver] 0]
    }
}

set read_inv [driver_inst [pin_net $read_flop D]]
set read_mux [driver_inst [lindex [input_nets $read_inv] 0]]
if {[master_of $read_mux] ne "sg13g2_a22oi_1"} {
    fail "ack_data\[2\] loads through [master_of $read_mux], not an a22oi"
}
set read_value {}
foreach net [input_nets $read_mux] {
    if {$net eq [pin_net $read_flop Q]} {
        continue
    }
    if {$read_flag ni [input_nets [driver_inst [chain_source $net]]]} {
        lappend read_value $net
    }
}
if {[llength $read_value] != 1} {
    fail "found [llength $read_value] read value nets for ack_data\[2\]"
}
set read_value [lindex $read_value 0]
set read_pin [pin_on_net $read_mux $read_value]

# zero-window term of the loop's hold register
# u_loop.zero loads res_zero through an inverted a22oi whose other term holds the register. The
# res_zero pin of that a22oi is the one whose path ends at the register alone; res_zero's other
# loads set the phase.
set res_zero [pin_net $res_zero_flop Q]
set zero_inv [driver_inst [pin_net $zero_flop D]]
set zero_mux [driver_inst [lindex [input_nets $zero_inv] 0]]
if {[master_of $zero_mux] ne "sg13g2_a22oi_1" || [load_count [lindex [input_nets $zero_inv] 0]] != 1} {
    fail "u_loop.zero does not load through an a22oi of its own"
}
set zero_pin [pin_on_net $zero_mux $res_zero]

# write data bit 2, the register's output
set write_data [pin_net $wdata_flop Q]

# Spare cells
# A spare is free while every input sits on a tie cell's net and its output drives nothing.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![tied $net]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc groups {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(spare_\d+_\d+)_flop_a$} [$inst getName] -> group]} {
            lappend names $group
        }
    }
    return $names
}

# the nearest group that has every named spare free
proc nearest_group {point names} {
    set best {}
    set best_distance 1e12
    foreach group [groups] {
        set ok 1
        foreach name $names {
            set inst [$::block findInst ${group}_$name]
            if {$inst eq "NULL" || ![spare_free $inst]} {
                set ok 0
            }
        }
        if {!$ok} {
            continue
        }
        set d [distance [center [$::block findInst ${group}_flop_a]] $point]
        if {$d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no spare group with $names free"
    }
    return $best
}

# Register, load mux and read-back sit in the group nearest the CTRL registers and ack_data[2];
# the OR into the loop's hold decision in the group nearest the loop's a22oi.
set spi_point [list [expr {([lindex [center $intake_flop] 0] + [lindex [center $read_mux] 0]) / 2}] \
    [expr {([lindex [center $intake_flop] 1] + [lindex [center $read_mux] 1]) / 2}]]
set spi_group [nearest_group $spi_point {flop_a mux inv_a nand_a nand_b}]
set loop_group [nearest_group [center $zero_mux] {nor_a inv_a}]
if {$loop_group eq $spi_group} {
    fail "both parts fall into $spi_group, which has one inv_a"
}
set hold_flop [find_inst ${spi_group}_flop_a]
set load_mux [find_inst ${spi_group}_mux]
set read_not [find_inst ${spi_group}_inv_a]
set read_and [find_inst ${spi_group}_nand_a]
set read_or [find_inst ${spi_group}_nand_b]
set hold_nor [find_inst ${loop_group}_nor_a]
set hold_not [find_inst ${loop_group}_inv_a]
puts "ECO1: register, load enable and read-back from $spi_group [um [center $hold_flop]], OR from $loop_group [um [center $hold_nor]]"

# Clock leaf
# The core clock's tree is followed from the clock pad's core-side net through buffers and
# inverters; clock gates and the SPI clock mux end it. Leaves are the nets that clock registers.
set clock_root [pin_net [find_inst u_pad_clk] p2c]
set leaves {}
set queue [list $clock_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {df|sdf} $master]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
}
puts "ECO1: [llength $leaves] leaves of the ungated core clock"

set used_spares [list $hold_flop $load_mux $read_not $read_and $read_or $hold_nor $hold_not]
set tie_nets {}
foreach cell $used_spares {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni $tie_nets} {
            lappend tie_nets [$iterm getNet]
        }
    }
}
foreach cell $used_spares {
    $cell setDoNotTouch 0
}
set clock_pin [$hold_flop findITerm CLK]
if {[info exists ::env(ECO1_CLOCK_OF)]} {
    # the leaf of a named register, for the run that must fail on a full one
    set candidates [list [pin_net [find_inst $::env(ECO1_CLOCK_OF)] CLK]]
} else {
    # nearest first, by the leaf's pin closest to the register, since the new wire branches there
    set candidates {}
    foreach net $leaves {
        if {[load_count $net] < $max_loads} {
            set nearest 1e12
            foreach iterm [$net getITerms] {
                set nearest [expr {min($nearest, [distance [center [$iterm getInst]] [center $hold_flop]])}]
            }
            lappend candidates [list $net $nearest]
        }
    }
    set candidates [lmap entry [lsort -real -index 1 $candidates] { lindex $entry 0 }]
}

# Each tapped net with its loads once the ECO stands
# greatest slew of a pin at typical, in seconds
proc typical_slew {pin} {
    sta::with_output_to_variable text { report_slews -scenes func_typ -digits 5 [get_pins $pin] }
    set numbers [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {[llength $numbers] != 4} {
        fail "slew of $pin not read from '$text'"
    }
    return [expr {[tcl::mathfunc::max {*}$numbers] * 1e-9}]
}

# greatest slew at typical over a net's input pins
proc worst_sink_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [typical_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
        }
    }
    return $worst
}

proc report_loads {role net added} {
    set loads [expr {[load_count $net] + $added}]
    puts [format "ECO1: tap %-22s %-40s %d loads" $role [$net getName] $loads]
    if {$loads > $::max_loads} {
        fail "[$net getName] would drive $loads loads, over the limit of $::max_loads"
    }
}

# reset: the net of the synchronized core reset that feeds ctrl_intake_en, or the nearest net of
# the same buffer tree with a load free
set reset_net [pin_net $intake_flop RESET_B]
if {[load_count $reset_net] >= $max_loads} {
    set reset_net [pin_net $force_flop RESET_B]
}

report_loads "CTRL write enable" $write_enable_n 1
report_loads "CTRL address decode" $address_ctrl 1
report_loads "write data bit 2" $write_data 1
report_loads "core reset" $reset_net 1
report_loads "read value bit 2" $read_value 0
report_loads "zero window" $res_zero 0

# Connections
# The spare cells and their tie nets are dont_touch against the flow's repairs; the ECO lifts that
# for the pins it moves and sets it again on the cells afterwards.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
}


proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists"
    }
    return $net
}

# The register takes its clock from the candidate leaf whose slew at typical, with the new pin,
# is lowest, and that must stay inside the limit. The routed slew of the release layout, from
# extraction, is raised by what the placement estimate adds for the new pin and its wire.
set clock_pin_limit 150e-12
set candidates [lrange $candidates 0 9]
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
set routed_slew [dict create]
foreach net $candidates {
    dict set routed_slew $net [worst_sink_slew $net]
}
set chosen_leaf {}
set chosen_slew 0
foreach net $candidates {
    report_loads "core clock leaf" $net 1
    estimate_parasitics -placement
    set estimate_before [worst_sink_slew $net]
    rewire $clock_pin $net
    estimate_parasitics -placement
    set added [expr {max(0.0, [worst_sink_slew $net] - $estimate_before)}]
    set expected [expr {[dict get $routed_slew $net] + $added}]
    puts [format "ECO1: leaf %s, %d sinks, clock-pin slew at typical %.1f ps routed, %.1f ps added by the new pin, %.1f ps expected" \
        [$net getName] [load_count $net] [expr {[dict get $routed_slew $net] * 1e12}] [expr {$added * 1e12}] \
        [expr {$expected * 1e12}]]
    if {$chosen_leaf eq "" || $expected < $chosen_slew} {
        set chosen_leaf $net
        set chosen_slew $expected
    }
}
# A tenth of the limit is kept in hand for the routed wire against the estimate.
if {$chosen_slew >= 0.9 * $clock_pin_limit} {
    fail "no leaf of the core clock has a free load and slew headroom"
}
rewire $clock_pin $chosen_leaf
puts [format "ECO1: clock from leaf %s, %.1f ps expected" [$chosen_leaf getName] [expr {$chosen_slew * 1e12}]]

set hold [new_net u_core.u_spi_regs.ctrl_loop_hold]
set hold_next [new_net eco1_loop_hold_next]
set read_value_n [new_net eco1_read_value_n]
set read_ctrl_n [new_net eco1_read_ctrl_n]
set read_value_new [new_net eco1_read_value]
set zero_or_n [new_net eco1_zero_or_n]
set zero_or [new_net eco1_zero_or]

# register and its load enable
rewire [$hold_flop findITerm RESET_B] $reset_net
rewire [$hold_flop findITerm D] $hold_next
[$hold_flop findITerm Q] connect $hold
rewire [$load_mux findITerm S] $write_enable_n
rewire [$load_mux findITerm A0] $write_data
rewire [$load_mux findITerm A1] $hold
[$load_mux findITerm X] connect $hold_next

# read-back: bit 2 reads the register at the CTRL address, where it read 0 before
rewire [$read_not findITerm A] $read_value
[$read_not findITerm Y] connect $read_value_n
rewire [$read_and findITerm A] $address_ctrl
rewire [$read_and findITerm B] $hold
[$read_and findITerm Y] connect $read_ctrl_n
rewire [$read_or findITerm A] $read_value_n
rewire [$read_or findITerm B] $read_ctrl_n
[$read_or findITerm Y] connect $read_value_new
rewire $read_pin $read_value_new

# hold decision: res_zero OR loop_hold into the zero-window term of u_loop.zero
rewire [$hold_nor findITerm A] $res_zero
rewire [$hold_nor findITerm B] $hold
[$hold_nor findITerm Y] connect $zero_or_n
rewire [$hold_not findITerm A] $zero_or_n
[$hold_not findITerm Y] connect $zero_or
rewire $zero_pin $zero_or

set changed_nets [list $hold $hold_next $read_value_n $read_ctrl_n $read_value_new $zero_or_n $zero_or \
    $chosen_leaf $reset_net $write_enable_n $address_ctrl $write_data $read_value $res_zero {*}$tie_nets]
foreach cell $used_spares {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [tied [$iterm getNet]]} {
            fail "[$cell getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
puts "ECO1: spare cells used: [join [lmap cell $used_spares { $cell getName }] {, }]"

# Routing of the changed nets
# The changed nets, the spares' tie nets among them, lose their wires and are routed again in the
# incremental mode of the global and detailed routers, on the layers of the release layout. Other
# wires are kept, though the detailed router may jog one aside to reach a spare's pin.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route -output_drc $build/reports/eco1_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_time_limit 900
check_antennas -report_file $build/reports/eco1_antenna.rpt

# timing and the new pins after routing
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
puts [format "ECO1: routed leaf %s, clock-pin slew at typical %.1f ps" [$chosen_leaf getName] \
    [expr {[worst_sink_slew $chosen_leaf] * 1e12}]]
# worst setup and hold, over every mode and corner, of the paths into the three registers that
# the ECO feeds
proc worst_slack {pin delay} {
    set worst {}
    foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 4] {
        if {$worst eq "" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
        }
    }
    return $worst
}
foreach {label pin} [list "loop_hold register" [$hold_flop getName]/D \
    "ack_data\[2\], the read-back" [$read_flop getName]/D "u_loop.zero, the hold decision" [$zero_flop getName]/D] {
    puts [format "ECO1: paths into %s: setup %.3f ns, hold %.3f ns" $label \
        [expr {[worst_slack $pin max] * 1e9}] [expr {[worst_slack $pin min] * 1e9}]]
}
report_checks -path_delay max -to [get_pins [$hold_flop getName]/D] -digits 3 -fields {slew cap}
report_checks -path_delay min -to [get_pins [$hold_flop getName]/D] -digits 3
report_checks -path_delay max -through [get_nets {eco1_zero_or eco1_read_value}] -digits 3 -fields {slew cap}
report_checks -path_delay min -through [get_nets {eco1_zero_or eco1_read_value}] -digits 3
foreach scene {func_slow func_fast} {
    puts [format "ECO1: %s setup %.3f ns, hold %.3f ns" $scene \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]]
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
