# Floorplan: the frozen outline, pad ring, macros and the corner keep-out

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
source flow/setup.tcl
read_verilog $build/synth.v
link_design fll_chip
read_modes $::all_modes

# cell area, counting every flop at the size of its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "CORE*" [$master getType]]} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[$master isSequential] && $twin ne "NULL"} {
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# Each configuration's outline is fixed in its settings from its synthesis at 52% starting
# utilization (see the floorplan section of the specification). It stays fixed, so that a change of
# synthesis or repair settings cannot move it; the utilization that results is reported instead.
set site_width 0.48
set row_height 3.78
source flow/config/$::env(CONFIG).tcl
set core_area [expr {$core_width * $core_height}]
puts [format "Utilization at the floorplan: %.1f%% of the core less the keep-out" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_area * 15.0 / 16.0)}]]

# The observation points came after the outline was fixed, so they are reported on a line of their own.
source flow/observe.tcl
if {[observe_enabled]} {
    lassign [observe_estimate] observe_pins observe_trees observe_area
    puts [format "Utilization at the floorplan with the observation points: at most %.1f%% (%d live macro input pins, %d trees, at most %.0f um2)" \
        [expr {100.0 * ($cell_area + $macro_area + $observe_area) / ($core_area * 15.0 / 16.0)}] \
        $observe_pins $observe_trees $observe_area]
}

# The core must hold a ring macro beside the ring column with a 100 um channel.
set ring_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set read_bus_channel 80.0
set pair_channel 100.0
set min_width [expr {$read_bus_channel + $ring_width + $pair_channel + $ring_width}]
if {$core_width < $min_width} {
    error [format "core width %.1f um cannot hold the ring column and its channel (%.1f um)" $core_width $min_width]
}

# ring macros, one per eight channels, in facing pairs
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
if {[llength $ring] != 2 * $ring_pairs} {
    error "expected $ring_pairs facing pairs of ring macros, found [llength $ring] macros"
}

# The ring column, the band below it and the FFT strip set the least height. Offsets between macros
# are whole rows, so no channel comes out narrower than planned.
proc whole_rows {length} {
    global row_height
    expr {ceil($length / $row_height - 1e-6) * $row_height}
}
set back_to_back 20.0
set upper_offset [whole_rows [expr {$ring_height + $pair_channel}]]
set pair_pitch [whole_rows [expr {$upper_offset + $ring_height + $back_to_back}]]
set column_height [expr {($ring_pairs - 1) * $pair_pitch + $upper_offset + $ring_height}]
set south_band 60.0
set middle_band 120.0
set least_lane_strip 200.0
set min_height [expr {$column_height + $middle_band + 2 * $bank_height + $least_lane_strip + $south_band}]
if {$core_height < $min_height} {
    error [format "core height %.1f um cannot hold the macros (%.1f um)" $core_height $min_height]
}
puts [format "Ring: %d macros in %d pairs, column %.1f um high" [llength $ring] $ring_pairs $column_height]

# die: core ring 50 um, pads 180 um, bond pads 70 um and the seal-ring offset 70 um on each side
set pad_ring 370.0
set core_x0 [expr {ceil($pad_ring / $site_width) * $site_width}]
set core_y0 [expr {ceil($pad_ring / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set core_box [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.3f:1)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signal layers; Metal1 carries cell pins only
set_routing_layers -signal Metal2-Metal5

# keep-out in the northeast corner of the core: no cell, wire, via or grid shape on any layer
lassign $core_box core_x0 core_y0 core_x1 core_y1
set keepout_side [expr {sqrt($core_width * $core_height / 16.0)}]
set keepout [list [expr {$core_x1 - ceil($keepout_side / $site_width) * $site_width}] \
    [expr {$core_y1 - ceil($keepout_side / $row_height) * $row_height}] $core_x1 $core_y1]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
puts [format "Keep-out: %.1f um square at %.1f %.1f" $keepout_side [lindex $keepout 0] [lindex $keepout 1]]

source flow/pads.tcl
source flow/macros.tcl

# rows stop at macros and at the keep-out
cut_rows
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ky0 && [$box yMin] < $ky1 && [$box xMax] > $kx0} {
        set site [$row getSite]
        set sites [expr {($kx0 - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
