# ECO on the routed layout: repair the setup and hold misses that extraction shows, then route the
# touched nets again

read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO: before, setup %.3f ns, hold %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]

# Sign-off read hold 0.012 ns better and 0.019 ns worse than this extraction on two layouts, so
# the ECO keeps 0.08 ns of hold in hand and runs whenever less is left.
set hold_margin 0.08e-9

# Enable of the observation gates
# test_mode is a constant in every mode, so the repairs leave the nets that carry it to the
# observation gates alone, while sign-off still judges their slew (3.18 ns at slow against 2.51 on
# an inv_1 that reached two gates across the ring column in revision B's first layout). Where the
# settings ask for it, every single-drive inverter or buffer on such a net is replaced by the
# four-times cell of its function before the repairs, which then legalize and route it.
source flow/config/$::env(CONFIG).tcl
set enable_drivers_resized 0
if {[info exists eco_gate_enable_drive] && $eco_gate_enable_drive} {
    foreach gate [get_cells observe_*_gate] {
        set gate_inst [[ord::get_db_block] findInst [get_full_name $gate]]
        set net [[$gate_inst findITerm GATE] getNet]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(inv|buf)_1$} $master -> function]} {
                puts "ECO: [$driver getName] $master drives the gate enable [$net getName], now sg13g2_${function}_4"
                replace_cell [get_cells [$driver getName]] sg13g2_${function}_4
                incr enable_drivers_resized
            }
        }
    }
}
if {$enable_drivers_resized || $setup_slack < 0 || $hold_slack < $hold_margin} {
    # The fillers make way for the new cells and are placed again once these stand.
    remove_fillers
    global_route -start_incremental
    # Hold first: once repair_design has sharpened the edges into the macros, their address and
    # data nets take no delay cells, and the hold misses there stay.
    repair_timing -hold -hold_margin 0.08
    repair_design -slew_margin 60
    repair_timing -setup
    source flow/observe.tcl
    observe_retap ECO
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -droute_time_limit 900
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
    puts [format "ECO: after, setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/eco.odb
write_def $build/eco.def
