# Pad ring: 64 pads by side, corner cells, I/O fillers and bond pads

set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0

# supplies of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $io_offset

# The pad of a signal is the one on its port's net. A supply pad is found by its cell and by the
# side letter in its name (u_pad_vdd_w0 and so on), in the order of its number.
proc signal_pad {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $port"
}

proc supply_pads {kind side} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_pad_${kind}_${side}\[a-z\]*(\\d+)\$" [$inst getName] -> number]} {
            lappend found [list $number [$inst getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# sides, from the south-west corner: south and north west to east, west and east south to north
set sides [dict create]
set west_signals [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { signal_pad "in_data\[$bit\]" }]
lappend west_signals [signal_pad in_valid]
lassign [supply_pads vdd w] west_vdd0 west_vdd1
lassign [supply_pads vss w] west_vss0 west_vss1
lassign [supply_pads vdd e] east_vdd0 east_vdd1
lassign [supply_pads vss e] east_vss0 east_vss1
lassign [supply_pads vdd s] south_vdd
lassign [supply_pads vss s] south_vss
lassign [supply_pads iovdd s] south_iovdd0 south_iovdd1
lassign [supply_pads iovss s] south_iovss0 south_iovss1
lassign [supply_pads vdd n] north_vdd
lassign [supply_pads vss n] north_vss
lassign [supply_pads iovdd n] north_iovdd0 north_iovdd1
lassign [supply_pads iovss n] north_iovss0 north_iovss1
set east_signals [lmap bit {0 1 2 3 4 5 6 7} { signal_pad "out_data\[$bit\]" }]
lappend east_signals $east_vdd0 $east_vss0
lappend east_signals {*}[lmap bit {8 9 10 11 12 13 14 15} { signal_pad "out_data\[$bit\]" }]
lappend east_signals [signal_pad out_valid]

# West: the four core supply pads at the south end beside the FFT, the input link above them.
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set side_start [expr {$io_offset + $pad_depth}]
set west_end [expr {$die_height - $side_start}]
set west [list $west_vss0 $west_vdd0 $west_vss1 $west_vdd1 {*}$west_signals]

# East: the output link and one supply pair below the keep-out, the other pair facing it.
set keepout_y0 [lindex $keepout 1]
set east_end $keepout_y0
set east $east_signals
set east_facing [list $east_vdd1 $east_vss1]

# South: link clock at the west end, test pins, core clock in the centre, resets, SPI to the east.
set south [list [signal_pad link_clk] [signal_pad link_rst_n] $south_iovdd0 $south_iovss0 \
    [signal_pad test_mode] [signal_pad scan_en] $south_vdd [signal_pad clk] $south_vss [signal_pad rst_n] \
    $south_iovss1 $south_iovdd1 [signal_pad spi_cs_n] [signal_pad spi_sclk] [signal_pad spi_mosi] \
    [signal_pad spi_miso]]
set north [list $north_iovdd0 $north_iovss0 $north_vdd $north_vss $north_iovss1 $north_iovdd1]

# Pads are spread evenly over their stretch of a side; -location is the pad's lower or left edge.
proc spread {row pads start end} {
    set pitch [expr {($end - $start) / [llength $pads]}]
    set index 0
    foreach pad $pads {
        set centre [expr {$start + ($index + 0.5) * $pitch}]
        place_pad -row $row -location [expr {round($centre - 40.0)}] $pad
        incr index
    }
}
spread IO_WEST $west $side_start $west_end
spread IO_EAST $east $side_start $east_end
spread IO_SOUTH $south $side_start [expr {$die_width - $side_start}]
spread IO_NORTH $north $side_start [expr {$die_width - $side_start}]

# the pair facing the keep-out stands 10 um apart, so that a filler separates the two supply pads
set facing_centre [expr {($keepout_y0 + [lindex $keepout 3]) / 2.0}]
place_pad -row IO_EAST -location [expr {round($facing_centre - 85.0)}] $east_vdd1
place_pad -row IO_EAST -location [expr {round($facing_centre + 5.0)}] $east_vss1

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows
global_connect
