# Power grid: core ring, TopMetal1 and TopMetal2 straps, Metal1 rails and Metal5 straps over the macros

read_db $::env(BUILD)/scan.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring sits in the 50 um between core and pads and takes the pads' supply pins, so the supply pads
# beside the keep-out still feed it. The released layouts space its lines 4 um apart.
source flow/config/$::env(CONFIG).tcl
if {![info exists ring_spacing]} {
    set ring_spacing 4.0
}
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $ring_spacing -core_offsets 8.0 \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
set strap_width 6.0
set strap_pitch 60.0
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 20.0 \
    -extend_to_core_ring

# Over the FFT strip, from the lower banks to the upper ones, a second set of TopMetal2 straps halves
# the pitch: the lanes, multipliers and the clock buffers at the bank pins draw the densest current.
set fft_y0 1e9
set fft_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set fft_y0 [expr {min($fft_y0, [[$inst getBBox] yMin] / double($dbu))}]
        set fft_y1 [expr {max($fft_y1, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first [expr {ceil(($fft_y0 - $core_y0 - 20.0) / $strap_pitch) * $strap_pitch + 20.0 + $strap_pitch / 4}]
set count [expr {int(($fft_y1 - $core_y0 - $first) / $strap_pitch) + 1}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $first \
    -number_of_straps $count
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# Metal5 straps cross the macros' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and reach up to
# the TopMetal1 straps. Metal5 is the only signal layer over a macro, so the straps take a fifth of it.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen
puts [format "Power grid: fine TopMetal2 straps from %.1f um, %d pairs" [expr {$core_y0 + $first}] $count]

write_db $build/grid.odb
write_def $build/grid.def
