# Cross-check of the hand-off views in a plain timing session

set handoff $::env(HANDOFF)
set check $::env(CHECK)
# views and logs of the configuration; the chip's cell is fll_chip in every one
set view_name $::env(VIEW_NAME)
set logs $::env(HANDOFF_LOGS)
set modes {func mbist scan_shift scan_capture}
set corners {slow fast}

# The views are timed from the same extraction, libraries and constraints as sign-off, so only
# rounding separates their figures from sign-off's. The flow times at nominal RC, so its figures are
# held against the views at nominal RC. Its own extraction and the kit's newer standard-cell Liberty
# still set it apart, and the tolerance does not hide that.
set tolerance [dict create signoff 0.005 flow 0.020]

# port groups whose slack gives the timing at the pins
set port_groups {
    input_link  {from {in_data[*] in_valid}}
    output_link {to {out_data[*] out_valid}}
    spi_inputs  {from {spi_cs_n spi_mosi}}
    spi_output  {to spi_miso}
    resets      {from {rst_n link_rst_n}}
}

proc fail {message} {
    global failures
    puts "MISS: $message"
    incr failures
}
set failures 0

proc worst_slack {side} {
    format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc group_slack {group side} {
    lassign $group direction ports
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1]
    if {$ends eq ""} {
        return -
    }
    format %.4f [get_property [lindex $ends 0] slack]
}

# one mode at one corner, timed from the views alone
if {$::env(STEP) eq "time"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    # the libraries that the corner's views were written with
    set channel [open $logs/libraries_$corner.txt r]
    foreach lib [read $channel] {
        read_liberty $lib
    }
    close $channel
    read_verilog $handoff/$view_name.v
    link_design fll_chip

    # Every object the mode's SDC names must exist in the netlist.
    read_spef $handoff/${view_name}_$corner.spef
    sta::redirect_string_begin
    read_sdc $handoff/${view_name}_$mode.sdc
    set messages [string trim [sta::redirect_string_end]]
    if {$messages ne ""} {
        puts $messages
        fail "${view_name}_$mode.sdc does not read cleanly"
    }

    # Every net with a load carries parasitics. Two kinds of net have none: the synchronizers' unused
    # Q_N, which load nothing, and the nets from a port through its bond pad to its pad cell, which
    # are joined by abutment and have no wire.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set parsed 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
            incr parsed
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {[get_ports -quiet $name] ne ""} {
                set net [get_nets $name]
            } else {
                set net [get_nets -of_objects [get_pins $name]]
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set cells [lsort -unique [lmap pin [get_pins -quiet -of_objects $net] {
                get_property [get_cells -of_objects $pin] ref_name
            }]]
            set abutted [expr {[get_ports -quiet -of_objects $net] ne ""
                && [lsearch -not -regexp $cells {^(sg13g2_IOPad|bondpad_)}] < 0}]
            if {($loads ne "" || [get_ports -quiet -of_objects $net] ne "") && !$abutted} {
                fail "$corner SPEF: loaded net [get_full_name $net] has no parasitics"
            }
        } elseif {[string trim $line] ne ""} {
            fail "unparsed annotation report line: $line"
        }
    }
    if {$parsed != 2} {
        fail "annotation report not understood"
    }

    set results [dict create setup [worst_slack max] hold [worst_slack min]]
    if {$mode eq "func"} {
        foreach {name group} $port_groups {
            dict set results port $name [list [group_slack $group max] [group_slack $group min]]
        }
    }

    # the same netlist at nominal RC, for the flow's figures
    read_spef $handoff/${view_name}_typ.spef
    dict set results nominal_setup [worst_slack max]
    dict set results nominal_hold [worst_slack min]

    puts "Hand-off timing ($mode, $corner): setup [dict get $results setup] ns, hold [dict get $results hold] ns;\
        at nominal RC [dict get $results nominal_setup] / [dict get $results nominal_hold] ns"
    set file [open $check/timing_${mode}_$corner.txt w]
    foreach key {setup hold nominal_setup nominal_hold} {
        puts $file "$key [dict get $results $key]"
    }
    if {[dict exists $results port]} {
        dict for {name slacks} [dict get $results port] {
            puts $file "port $name [join $slacks]"
        }
    }
    close $file
    exit [expr {$failures > 0}]
}

# the views must come from the final files as they are now
set sums [open $logs/from.sha256 r]
foreach line [split [string trim [read $sums]] \n] {
    lassign $line sum path
    dict set source_sums $path $sum
    if {![file exists $path]} {
        fail "$path, from which the views were built, is missing"
    } elseif {[lindex [exec sha256sum $path] 0] ne $sum} {
        fail "$path changed after the views were built: rebuild them"
    }
}
close $sums

# Reference: a whole sign-off run of the same GDS, or else the flow's own final timing.
set reference flow
set report_file $::env(SIGNOFF_REPORT)
if {[file exists $report_file]} {
    package require json
    set channel [open $report_file r]
    set report [json::json2dict [read $channel]]
    close $channel
    set gds_sum [dict get $source_sums [lsearch -inline [dict keys $source_sums] *.gds]]
    if {[dict exists $report early] || [dict get $report not_run] ne ""} {
        puts "Sign-off report $report_file is of a partial run; the flow's timing is the reference."
    } elseif {$gds_sum ni [dict values [dict get $report inputs]]} {
        puts "Sign-off report $report_file read another GDS; the flow's timing is the reference."
    } else {
        set reference signoff
    }
}

proc reference_slack {reference mode corner kind} {
    global report check
    if {$reference eq "signoff"} {
        set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        set figure ${kind}_slack_${mode}_${name}_ns
        if {![dict exists $report figures $figure]} {
            return ""
        }
        return [dict get $report figures $figure]
    }
    set log $check/flow_$mode.log
    if {![file exists $log]} {
        return ""
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set pattern "Timing \\(final, $mode, $corner\\): setup WNS (\\S+) ns, TNS \\S+ ns; hold WNS (\\S+) ns"
    if {![regexp $pattern $text -> setup hold]} {
        return ""
    }
    return [set $kind]
}

puts [format "%-14s %-5s %-6s %10s %10s %10s  %s" Mode Corner Check Hand-off $reference Difference Verdict]
foreach mode $modes {
    foreach corner $corners {
        set file $check/timing_${mode}_$corner.txt
        if {![file exists $file]} {
            fail "no hand-off timing of $mode at $corner"
            continue
        }
        set channel [open $file r]
        set results [dict create]
        foreach line [split [string trim [read $channel]] \n] {
            dict set results [lindex $line 0] [lrange $line 1 end]
        }
        close $channel
        foreach kind {setup hold} {
            set ours [dict get $results [expr {$reference eq "flow" ? "nominal_$kind" : $kind}]]
            set theirs [reference_slack $reference $mode $corner $kind]
            if {$theirs eq ""} {
                fail "no $reference figure for $kind in $mode at $corner"
                continue
            }
            set difference [expr {$ours - $theirs}]
            set verdict ok
            if {abs($difference) > [dict get $tolerance $reference]} {
                set verdict "over [dict get $tolerance $reference] ns"
                fail [format "%s in %s at %s: %.3f ns from the views, %.3f ns from %s" $kind $mode $corner $ours $theirs $reference]
            }
            puts [format "%-14s %-5s %-6s %10.3f %10.3f %10.3f  %s" $mode $corner $kind $ours $theirs $difference $verdict]
        }
        if {$reference eq "flow"} {
            puts [format "%-14s %-5s %-6s %10.3f %10s %10s  %s" $mode $corner setup [dict get $results setup] - - "at the corner's RC"]
            puts [format "%-14s %-5s %-6s %10.3f %10s %10s  %s" $mode $corner hold [dict get $results hold] - - "at the corner's RC"]
        }
    }
}

# Pins of the abstract, the DEF and the timing models: names, directions, and for the abstract and
# the DEF the die size and each pin's shapes.
proc abstract_pins {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set pins [dict create]
    set obstructions {}
    set in_macro 0
    set pin ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "MACRO fll_chip"} {
            set in_macro 1
        } elseif {!$in_macro} {
            continue
        } elseif {$pin eq ""} {
            if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
                set size [list $width $height]
            } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
                dict set pins $pin shapes {}
            } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
                set obstruction_layer $layer
            } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
                lappend obstructions [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] $obstruction_layer
            } elseif {$line eq "END fll_chip"} {
                break
            }
        } elseif {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
            dict set pins $pin direction [string tolower $direction]
        } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
            dict set pins $pin use [string tolower $use]
        } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
            set pin_layer $layer
        } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]
            dict set pins $pin shapes [concat [dict get $pins $pin shapes] [list $rect $pin_layer]]
        } elseif {[regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {![regexp {^(ANTENNA\S+ .* ;|SHAPE \S+ ;|PORT|END)$} $line]} {
            fail "unparsed line in pin $pin of the abstract: $line"
        }
    }
    if {![info exists size]} {
        fail "no SIZE of MACRO fll_chip in $file"
        set size {0 0}
    }
    return [list [lmap value $size { expr {round($value * 1000)} }] $pins $obstructions]
}

proc layout_pins {file} {
    set channel [open $file r]
    set pins [dict create]
    set section ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PINS (\d+) ;$} $line -> count]} {
            set section pins
        } elseif {$section eq ""} {
            continue
        } elseif {$line eq "END PINS"} {
            break
        } elseif {[regexp {^- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)( ;)?$} $line -> pin - direction use]} {
            dict set pins $pin [dict create direction [string tolower $direction] use [string tolower $use] shapes {}]
        } elseif {[regexp {^\+ PORT$} $line]} {
            continue
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
            set rect [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N( ;)?$} $line -> - x y]} {
            lassign $rect x0 y0 x1 y1
            set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            dict set pins $pin shapes [concat [dict get $pins $pin shapes] [list $rect $layer]]
        } else {
            fail "unparsed DEF pin line: $line"
        }
    }
    close $channel
    if {![info exists size] || ![info exists count]} {
        fail "no DIEAREA or PINS section in $file"
        return [list {0 0} $pins]
    }
    if {[dict size $pins] != $count} {
        fail "DEF names $count pins, $file holds [dict size $pins]"
    }
    return [list $size $pins]
}

proc sorted_shapes {shapes} {
    lsort [lmap {rect layer} $shapes { list $layer {*}$rect }]
}

set lef_file $::env(HANDOFF_LEF)
lassign [abstract_pins $lef_file] lef_size lef_pins lef_obstructions
lassign [layout_pins $::env(FINAL_DEF)] def_size def_pins
if {$lef_size ne $def_size} {
    fail "abstract is [join $lef_size x] nm, the DEF's die [join $def_size x] nm"
}
foreach pin [lsort -dictionary [dict keys $def_pins]] {
    if {![dict exists $lef_pins $pin]} {
        fail "pin $pin of the DEF is missing from the abstract"
        continue
    }
    foreach key {direction use} {
        if {![dict exists $lef_pins $pin $key]
            || [dict get $lef_pins $pin $key] ne [dict get $def_pins $pin $key]} {
            fail "pin $pin: $key [dict get $def_pins $pin $key] in the DEF, not so in the abstract"
        }
    }
    if {[sorted_shapes [dict get $lef_pins $pin shapes]] ne [sorted_shapes [dict get $def_pins $pin shapes]]} {
        fail "pin $pin: the abstract's shapes differ from the DEF's"
    }
}
foreach pin [dict keys $lef_pins] {
    if {![dict exists $def_pins $pin]} {
        fail "pin $pin of the abstract is not in the DEF"
    }
    foreach {rect layer} [dict get $lef_pins $pin shapes] {
        lassign $rect x0 y0 x1 y1
        foreach {blocked blocked_layer} $lef_obstructions {
            lassign $blocked bx0 by0 bx1 by1
            if {$layer eq $blocked_layer && $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                fail "pin $pin: an obstruction of the abstract covers it on $layer"
                break
            }
        }
    }
}
set signal_pins [lsort -dictionary [lmap pin [dict keys $def_pins] {
    if {[dict get $def_pins $pin use] ne "signal"} continue
    list $pin [dict get $def_pins $pin direction]
}]]
set supply_pins [lsort [lmap pin [dict keys $def_pins] {
    if {[dict get $def_pins $pin use] eq "signal"} continue
    set pin
}]]
puts "Abstract: [join [lmap value $lef_size { expr {$value / 1000.0} }] { x }] um,\
    [dict size $lef_pins] pins; DEF: [join [lmap value $def_size { expr {$value / 1000.0} }] { x }] um,\
    [llength $signal_pins] signal and [llength $supply_pins] supply pins"

foreach corner {slow typ fast} {
    read_liberty $handoff/${view_name}_$corner.lib
    set names [lmap pin [get_lib_pins ${view_name}_$corner/fll_chip/*] { get_full_name $pin }]
    set model_pins [lsort -dictionary [lmap pin [get_lib_pins ${view_name}_$corner/fll_chip/*] {
        set name [get_full_name $pin]
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        list $name [get_property $pin direction]
    }]]
    if {$model_pins ne $signal_pins} {
        fail "the $corner timing model's pins differ from the DEF's signal pins"
    }
}

if {$failures} {
    puts "Hand-off check: FAIL ($failures)"
    exit 1
}
puts "Hand-off check: PASS (reference: $reference)"
