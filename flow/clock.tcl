# Clock trees, then setup and hold repair against the propagated clocks in every mode

read_db $::env(BUILD)/place.odb
source flow/setup.tcl
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# trees of core_clk, link_clk and spi_clk
# The kit's fanout limit of 8 binds clock nets too, so no buffer of the tree drives more than eight
# sinks. Sign-off allows 150 ps of clock-pin slew at the typical corner, about 0.7 of the slow
# corner's, so the leaves aim at 160 ps at slow with a limit of 200 ps. The bound on skew, and the
# share of it that may be spent on paths, are the configuration's layout settings.
source flow/config/$::env(CONFIG).tcl
source flow/observe.tcl
observe_detach_gates
set_cts_config -sink_clustering_size 8 -apply_ndr none
clock_tree_synthesis -max_skew $tree_max_skew -useful_skew $tree_useful_skew -max_slew 0.16 -max_sink_slew 0.2
observe_attach_gates
report_clock_skew -scenes func_slow
report_clock_latency -scenes func_slow

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
foreach mode $::all_modes {
    read_sdc -mode $mode $::env(MODE_CONSTRAINTS)/$mode.sdc
}
set_mode func
estimate_parasitics -placement

# setup first, then hold in every scene with 0.1 ns in hand, which the macro inputs need
repair_design -slew_margin 60
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
observe_retap "clock tree"
detailed_placement
check_placement
global_connect

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
