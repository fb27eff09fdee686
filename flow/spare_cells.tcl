# Spare-cell groups on a grid over the core (the settings give its pitch), for later fixes in metal
# alone. Sourced after global placement; detailed placement legalizes them with the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/config/$::env(CONFIG).tcl

# group contents
# The kit has no flop without a reset pin, so a fix that needs one takes the dfrbpq and ties its
# reset high.
set spare_masters {
    inv_a sg13g2_inv_1  inv_b sg13g2_inv_4
    buf_a sg13g2_buf_1  buf_b sg13g2_buf_4
    nand_a sg13g2_nand2_1  nand_b sg13g2_nand2_1
    nor_a sg13g2_nor2_1  nor_b sg13g2_nor2_1
    mux sg13g2_mux2_1
    flop_a sg13g2_dfrbp_1  flop_b sg13g2_dfrbp_1  flop_c sg13g2_dfrbpq_1
    gate sg13g2_slgcp_1
}

# Every input is tied low, at most eight inputs to a tie cell, because the cells' fanout limit is 8.
set tie_fanout 8

# macros, halos, the keep-out and the rows, as boxes
set taken_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend taken_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend taken_boxes [$blockage getBBox]
}
set row_boxes [lmap row [$block getRows] { $row getBBox }]

proc inside {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc spare_point_free {x y} {
    expr {![inside $x $y $::taken_boxes] && [inside $x $y $::row_boxes]}
}

# grid points
set core [$block getCoreArea]
set columns [expr {int([$core dx] / ($spare_pitch * $dbu))}]
set rows [expr {int([$core dy] / ($spare_pitch * $dbu))}]
set x_step [expr {[$core dx] / double($columns)}]
set y_step [expr {[$core dy] / double($rows)}]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_offsets {}
for {set dx -100} {$dx <= 100} {incr dx 20} {
    for {set dy -100} {$dy <= 100} {incr dy 20} {
        lappend spare_offsets [list $dx $dy [expr {hypot($dx, $dy)}]]
    }
}
set spare_offsets [lsort -real -index 2 $spare_offsets]
set spare_span 0
foreach {name master_name} $spare_masters {
    incr spare_span [[[ord::get_db] findMaster $master_name] getWidth]
}
set groups 0
set spare_cells 0
set spare_objects {}

for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        # A point in a macro, halo or keep-out moves to the nearest free place within half a pitch.
        set x0 [expr {[$core xMin] + ($column + 0.5) * $x_step}]
        set y0 [expr {[$core yMin] + ($row + 0.5) * $y_step}]
        set found 0
        foreach offset $spare_offsets {
            lassign $offset dx dy
            set x [expr {round($x0 + $dx * $dbu)}]
            set y [expr {round($y0 + $dy * $dbu)}]
            if {[spare_point_free $x $y] && [spare_point_free [expr {$x + $spare_span}] $y]} {
                set found 1
                break
            }
        }
        if {!$found} {
            continue
        }
        set prefix spare_${column}_${row}

        # cells side by side from the grid point
        set cells {}
        set cursor $x
        foreach {name master_name} $spare_masters {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]
            lappend cells $inst
        }

        # inputs to tie cells
        set ties {}
        set tie_count 0
        set loads $tie_fanout
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {$loads == $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_count]
                    $tie setLocation $cursor $y
                    $tie setPlacementStatus PLACED
                    set cursor [expr {$cursor + [$tie_master getWidth]}]
                    set net [odb::dbNet_create $block ${prefix}_low$tie_count]
                    [$tie findITerm L_LO] connect $net
                    lappend ties $tie $net
                    incr tie_count
                    incr spare_cells
                    set loads 0
                }
                $iterm connect $net
                incr loads
            }
            incr spare_cells
        }

        lappend spare_objects {*}$cells {*}$ties
        incr groups
    }
}

# Revision tie pairs
# Where the settings ask for them, the tie-high and tie-low cell of each REVISION bit stand side by
# side in one group at the free place nearest the register file's cells, so that a metal-only change
# can move a bit's net to the other cell of its pair. Repairs leave them and their nets alone.
if {[info exists revision_tie_group] && $revision_tie_group} {
    set register_x 0.0
    set register_y 0.0
    set register_count 0
    set revision_pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_core\.u_spi_regs\.g_revision\\?\[([0-9]+)\\?\]\.u_tie\.u_(high|low)$} $name -> bit side]} {
            dict set revision_pairs $bit $side $inst
        } elseif {[string match u_core.u_spi_regs.* $name] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            set register_x [expr {$register_x + $x}]
            set register_y [expr {$register_y + $y}]
            incr register_count
        }
    }
    if {[dict size $revision_pairs] != 8 || $register_count == 0} {
        error "revision tie group: [dict size $revision_pairs] of 8 tie pairs and $register_count register-file cells found"
    }
    set revision_span [expr {16 * [$tie_master getWidth]}]
    set x0 [expr {$register_x / $register_count}]
    set y0 [expr {$register_y / $register_count}]
    set found 0
    foreach offset $spare_offsets {
        lassign $offset dx dy
        set x [expr {round($x0 + $dx * $dbu)}]
        set y [expr {round($y0 + $dy * $dbu)}]
        if {[spare_point_free $x $y] && [spare_point_free [expr {$x + $revision_span}] $y]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "revision tie group: no free place within 100 um of the register file"
    }

    # The group goes onto the sites of one row and is held there (FIRM), so that legalization keeps
    # each pair side by side.
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $revision_span <= [$box xMax]} {
            set site_width [[$row getSite] getWidth]
            set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
            set y [$box yMin]
            set orient [$row getOrient]
            break
        }
    }
    set cursor $x
    foreach bit [lsort -integer -decreasing [dict keys $revision_pairs]] {
        foreach side {high low} {
            set inst [dict get $revision_pairs $bit $side]
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            lappend spare_objects $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend spare_objects [$iterm getNet]
                }
            }
        }
    }
    puts [format "Revision tie group: 8 pairs at (%.2f, %.2f) um, beside %d register-file cells" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $register_count]
}

# Repairs must leave the groups as they are, so their cells and tie nets are dont_touch, once the
# supplies are joined.
global_connect
foreach object $spare_objects {
    $object setDoNotTouch 1
}

set core_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr core_cells
    }
}
puts [format "Spare cells: %d groups, %d cells with their tie cells, %.2f%% of %d cells" \
    $groups $spare_cells [expr {100.0 * $spare_cells / $core_cells}] $core_cells]
