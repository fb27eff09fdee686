# Macro placement: ring pairs in a column on the west side, the four banks around the lane strip in
# the south, the loop macro east below the keep-out. Pins are on each macro's bottom edge, so R0 faces
# them down and MX up; no macro is rotated.

# macros by instance name, in the order of their index (the database escapes the brackets)
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set ring [find_macros {^u_core\.u_ring\.g_macro\\?\[(\d+)\\?\]\.}]
set banks [find_macros {^u_core\.u_fft\.g_bank\\?\[(\d+)\\?\]\.}]
set loop [find_macros {^u_core\.u_loop\.()}]
if {[llength $ring] != 8 || [llength $banks] != 4 || [llength $loop] != 1} {
    error "expected 8 ring macros, 4 banks and 1 loop macro, found [llength $ring], [llength $banks], [llength $loop]"
}

proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_um [lindex $ring 0]] ring_width ring_height
lassign [size_um [lindex $banks 0]] bank_width bank_height

# Macro origins stay on the site and row grid of the core, so that rows are cut cleanly. Offsets
# between macros are rounded up to whole rows, so no channel comes out narrower than planned.
proc place_on_grid {inst x y orient} {
    global core_x0 core_y0 site_width row_height
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
proc whole_rows {length} {
    global row_height
    expr {ceil($length / $row_height - 1e-6) * $row_height}
}

# ring: four facing pairs, MX below R0 around a 100 um channel, pairs 20 um apart back to back
set read_bus_channel 80.0
set pair_channel 100.0
set back_to_back 20.0
set upper_offset [whole_rows [expr {$ring_height + $pair_channel}]]
set pair_pitch [whole_rows [expr {$upper_offset + $ring_height + $back_to_back}]]
set column_height [expr {3 * $pair_pitch + $upper_offset + $ring_height}]
set column_x [expr {$core_x0 + $read_bus_channel}]
set column_y [expr {$core_y1 - $column_height}]
for {set pair 0} {$pair < 4} {incr pair} {
    set y [expr {$column_y + $pair * $pair_pitch}]
    place_on_grid [lindex $ring [expr {2 * $pair}]] $column_x $y MX
    place_on_grid [lindex $ring [expr {2 * $pair + 1}]] $column_x [expr {$y + $upper_offset}] R0
}

# FFT strip: banks 0 and 1 above the lanes facing down, banks 2 and 3 below facing up. The strip
# starts east of the read-bus channel and leaves a band at the south edge for clock and reset logic.
set south_band 60.0
set middle_band 120.0
set lane_strip [expr {min(300.0, $column_y - $middle_band - 2 * $bank_height - $south_band - $core_y0)}]
if {$lane_strip < 200.0} {
    puts "Warning: lane strip only [format %.0f $lane_strip] um high"
}
set lower_y [expr {$core_y0 + [whole_rows $south_band]}]
set upper_y [expr {$lower_y + [whole_rows [expr {$bank_height + $lane_strip}]]}]
set east_x [expr {$column_x + ceil(($bank_width + $back_to_back) / $site_width) * $site_width}]
place_on_grid [lindex $banks 0] $column_x $upper_y R0
place_on_grid [lindex $banks 1] $east_x $upper_y R0
place_on_grid [lindex $banks 2] $column_x $lower_y MX
place_on_grid [lindex $banks 3] $east_x $lower_y MX

# loop macro: flush with the east edge, 20 um below the keep-out, pins down
place_on_grid $loop [expr {$core_x1 - $ring_width}] [expr {[lindex $keepout 1] - [whole_rows [expr {$back_to_back + $ring_height}]]}] R0

# halos: 10 um on the pin edge, 40 um on the others, as placement blockages clipped to the core
foreach inst [concat $ring $banks $loop] {
    set box [$inst getBBox]
    set pin_edge_bottom [expr {[$inst getOrient] eq "R0"}]
    set below [expr {round(($pin_edge_bottom ? 10.0 : 40.0) * $dbu)}]
    set above [expr {round(($pin_edge_bottom ? 40.0 : 10.0) * $dbu)}]
    set side [expr {round(40.0 * $dbu)}]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $side)}] \
        [expr {max([$core yMin], [$box yMin] - $below)}] [expr {min([$core xMax], [$box xMax] + $side)}] \
        [expr {min([$core yMax], [$box yMax] + $above)}]
}
puts [format "Macros: ring column from y %.1f, lane strip %.1f um, banks at y %.1f and %.1f" \
    $column_y $lane_strip $lower_y $upper_y]
