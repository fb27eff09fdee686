# Setup and hold of one mode at one corner, with sign-off's layout and libraries and a given SPEF

set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set label $::env(FILL_LABEL)
set signoff $::env(SIGNOFF_OUT)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set run "$mode $corner $label"

proc fail {run reason} {
    puts "Fill timing $run: FAIL ($reason)"
    exit 1
}

# libraries and layout
# Sign-off reads its own mended copy of a library where it made one (a macro pin's max_capacitance
# given in farads), so that copy is taken where it exists.
foreach lib $::env(FILL_LIBS) {
    set copy $signoff/liberty[file normalize $lib]
    if {[file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_db $signoff/layout/final.odb

# constraints
# The clocks are propagated and the parasitics read behind the SDC, as in sign-off, so that every
# net's load includes the board loads that the SDC sets.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(MODE_CONSTRAINTS)/$mode.sdc} message]} {
    fail $run "SDC: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_spef $::env(FILL_SPEF)} message]} {
    fail $run "SPEF: $message"
}
report_parasitic_annotation

# slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail $run "no slack: setup '$setup', hold '$hold'"
}
set reports $::env(FILL_REPORTS)
file mkdir $reports
set name $reports/[string map {" " _} $run]
set details [list -format full_clock_expanded -fields {slew cap fanout} -digits 4]
report_checks -path_delay max {*}$details > ${name}_setup.rpt
report_checks -path_delay min {*}$details > ${name}_hold.rpt
puts [format "Fill timing $run: setup %.4f ns, hold %.4f ns" $setup $hold]

# reproduction of sign-off's figures, for a run on sign-off's own SPEF
set failed {}
if {[info exists ::env(FILL_REFERENCE)] && $::env(FILL_REFERENCE) ne ""} {
    package require json
    set channel [open $::env(FILL_REFERENCE)]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    set tolerance $::env(FILL_TOLERANCE_PS)
    foreach {side ours} [list setup $setup hold $hold] {
        set key ${side}_slack_${mode}_${corner_name}_ns
        if {![dict exists $figures $key]} {
            fail $run "sign-off's report has no $key"
        }
        set difference [expr {($ours - [dict get $figures $key]) * 1000.0}]
        puts [format "Fill timing $run: $side against sign-off %+.3f ps (sign-off %.4f ns)" $difference \
            [dict get $figures $key]]
        if {abs($difference) > $tolerance} {
            lappend failed "$side differs from sign-off by more than $tolerance ps"
        }
    }
}

# verdict
if {$setup <= 0} {
    lappend failed "setup slack $setup ns"
}
if {$hold <= 0} {
    lappend failed "hold slack $hold ns"
}
if {[llength $failed]} {
    fail $run [join $failed ", "]
}
puts "Fill timing $run: PASS"
