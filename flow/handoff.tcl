# Hand-off views of the final layout, one view a session

set view $::env(VIEW)
set out $::env(OUT)

# The parasitics come from OpenROAD's extraction of the final DEF, as sign-off's do. The layout
# tool's own extraction read 7% more capacitance on the median net and 1.5 pF on each pad's port
# net, which sign-off does not see.
if {$view eq "spef"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(FINAL_DEF)
} else {
    read_db $::env(FINAL_ODB)
}

# libraries of the corner
# Only one corner is loaded, because a timing model written with several loaded takes the slow
# corner's clock-to-output at the fast corner too.
set corner $::env(CORNER)
set libraries [dict create slow {SLOW_LIBS SLOW_MACRO_LIBS} typ {TYP_LIBS TYP_MACRO_LIBS} fast {FAST_LIBS FAST_MACRO_LIBS}]
foreach variable [dict get $libraries $corner] {
    foreach lib $::env($variable) {
        read_liberty $lib
    }
}
set ::clock_tree_built 1

# rectangles of box less the holes, in slabs between the holes' x edges
proc subtract {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 - hx1
        lappend edges {*}[lmap x [list $hx0 $hx1] { expr {max($x0, min($x1, $x))} }]
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $right && $hx1 > $left && $hy0 < $y1 && $hy1 > $y0} {
                lappend covered [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
            }
        }
        set bottom $y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $bottom} {
                lappend pieces [list $left $bottom $right $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend pieces [list $left $bottom $right $y1]
        }
    }
    return $pieces
}

if {$view eq "lef"} {
    set abstract $out/fll_chip.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # The bond pads are pins and also metal of their own cells, so the abstract's TopMetal2
    # obstruction covers them. It is cut back to the layer's spacing around every pin, so that a
    # tool reading the abstract can reach the pins.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set holes [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set margin [$layer getSpacing]
                dict lappend holes [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    set channel [open $abstract r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set edited {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set in_obstruction 1
        } elseif {$text eq "END"} {
            set in_obstruction 0
        }
        regexp {^LAYER (\S+) ;$} $text -> layer
        if {$in_obstruction && [dict exists $holes $layer]
            && [regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $text -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            foreach piece [subtract $box [dict get $holes $layer]] {
                lappend edited "     RECT  [join [lmap value $piece { format %.10g [expr {$value / double($dbu)}] }]] ;"
            }
            continue
        }
        lappend edited $line
    }
    set channel [open $abstract w]
    puts $channel [join $edited \n]
    close $channel

} elseif {$view eq "sdc"} {
    set mode $::env(MODE)
    read_sdc constraints/$mode.sdc
    write_sdc $out/fll_chip_$mode.sdc

} elseif {$view eq "spef"} {
    # The platform's rules hold one nominal model. Sign-off times the slow corner with 12% more
    # capacitance and the fast one with 12% less, so the SPEF's capacitance unit carries that factor.
    set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    close [file tempfile nominal .spef]
    write_spef $nominal

    set source [open $nominal r]
    set target [open $out/fll_chip_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            puts $target "*C_UNIT $capacitance_scale PF"
            set scaled 1
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    file delete $nominal
    if {!$scaled} {
        error "no '*C_UNIT 1 PF' line in the SPEF header, capacitance not scaled"
    }

} elseif {$view eq "timing"} {
    # The board's driving cell would be counted into every arc of the model, so the model is written
    # from the functional constraints without it.
    set source [open $out/fll_chip_func.sdc r]
    set constraints [file tempfile model_sdc .sdc]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints
    read_sdc $model_sdc
    file delete $model_sdc
    read_spef $out/fll_chip_$corner.spef
    write_timing_model -library_name fll_chip_$corner $out/fll_chip_$corner.lib

} else {
    error "unknown view $view"
}
