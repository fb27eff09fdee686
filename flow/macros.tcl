# Macro placement: ring pairs in a column on the west side, the four banks around the lane strip in
# the south, the loop macro east below the keep-out. Pins are on each macro's bottom edge, so R0 faces
# them down and MX up; no macro is rotated.

# banks and loop macro by instance name, in the order of their index (the database escapes the
# brackets); the ring macros were found with the core size
set banks [find_macros {^u_core\.u_fft\.g_bank\\?\[(\d+)\\?\]\.}]
set loop [find_macros {^u_core\.u_loop\.()}]
if {[llength $banks] != 4 || [llength $loop] != 1} {
    error "expected 4 banks and 1 loop macro, found [llength $banks], [llength $loop]"
}

set bank_width [expr {[$bank_master getWidth] / double($dbu)}]

# Macro origins stay on the site and row grid of the core, so that rows are cut cleanly.
proc place_on_grid {inst x y orient} {
    global core_x0 core_y0 site_width row_height
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ring: facing pairs, MX below R0 around a 100 um channel, pairs 20 um apart back to back
set column_x [expr {$core_x0 + $read_bus_channel}]
set column_y [expr {$core_y1 - $column_height}]
for {set pair 0} {$pair < $ring_pairs} {incr pair} {
    set y [expr {$column_y + $pair * $pair_pitch}]
    place_on_grid [lindex $ring [expr {2 * $pair}]] $column_x $y MX
    place_on_grid [lindex $ring [expr {2 * $pair + 1}]] $column_x [expr {$y + $upper_offset}] R0
}

# FFT strip: banks 0 and 1 above the lanes facing down, banks 2 and 3 below facing up. The strip
# starts east of the read-bus channel and leaves a band at the south edge for clock and reset logic.
set lane_strip [expr {min(300.0, $column_y - $middle_band - 2 * $bank_height - $south_band - $core_y0)}]
if {$lane_strip < $least_lane_strip} {
    puts "Warning: lane strip only [format %.0f $lane_strip] um high"
}
set lower_y [expr {$core_y0 + [whole_rows $south_band]}]
set upper_y [expr {$lower_y + [whole_rows [expr {$bank_height + $lane_strip}]]}]
set east_x [expr {$column_x + ceil(($bank_width + $back_to_back) / $site_width) * $site_width}]

# No vertical layer crosses a bank, so the lane strip reaches the logic north of it only past the
# banks' ends. The upper banks stand apart by a corridor for those wires, in the middle of the strip.
set corridor 200.0
set upper_east_x [expr {min($column_x + ceil(($bank_width + $corridor) / $site_width) * $site_width,
    $core_x1 - $bank_width - 40.0)}]
# The east banks keep the west column's phase to the 60 um TopMetal1 straps. Where a strap covered a
# bank's west edge by its last half micron, the grid's vias beside the edge broke TopVia1 spacing.
proc strap_phase {x} {
    global column_x
    expr {$column_x + floor(($x - $column_x) / 60.0 + 1e-6) * 60.0}
}
place_on_grid [lindex $banks 0] $column_x $upper_y R0
place_on_grid [lindex $banks 1] [strap_phase $upper_east_x] $upper_y R0
place_on_grid [lindex $banks 2] $column_x $lower_y MX
place_on_grid [lindex $banks 3] [strap_phase [expr {$east_x + 60.0}]] $lower_y MX

# loop macro: flush with the east edge, 20 um below the keep-out, pins down
place_on_grid $loop [expr {$core_x1 - $ring_width}] [expr {[lindex $keepout 1] - [whole_rows [expr {$back_to_back + $ring_height}]]}] R0

# The pocket north of the loop macro, between the ring column and the keep-out, reaches the rest of
# the core only through the channel beside the ring column, since no vertical layer crosses a macro.
# Where the settings say so, it takes no cells.
if {$loop_pocket_blocked} {
    set loop_box [$loop getBBox]
    set pocket_x0 [expr {round(($column_x + $ring_width) * $dbu)}]
    odb::dbBlockage_create $block $pocket_x0 [$loop_box yMax] [expr {round([lindex $keepout 0] * $dbu)}] \
        [expr {round($core_y1 * $dbu)}]
}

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

# channel between the upper banks
# Most wires from the lane strip to the logic north of the banks pass between banks 0 and 1 on Metal2
# and Metal4, and cells placed there add wires of their own. Where the settings give a density in
# percent, the global placement keeps the channel to it. The legalizer takes a partial blockage for a
# full one, so the channel then ends with no cells.
if {[info exists bank_channel_density]} {
    set west [[lindex $banks 0] getBBox]
    set east [[lindex $banks 1] getBBox]
    set channel [odb::dbBlockage_create $block [expr {[$west xMax] + round(40.0 * $dbu)}] \
        [expr {[$west yMin] - round(10.0 * $dbu)}] [expr {[$east xMin] - round(40.0 * $dbu)}] \
        [expr {[$west yMax] + round(40.0 * $dbu)}]]
    $channel setMaxDensity $bank_channel_density
    puts [format "Bank channel: cells up to %.0f%% between x %.1f and %.1f" $bank_channel_density \
        [expr {[$west xMax] / double($dbu) + 40.0}] [expr {[$east xMin] / double($dbu) - 40.0}]]
}
puts [format "Macros: ring column from y %.1f, lane strip %.1f um, banks at y %.1f and %.1f" \
    $column_y $lane_strip $lower_y $upper_y]
