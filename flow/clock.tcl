# Clock trees, then setup and hold repair against the propagated clocks

read_db $::env(BUILD)/place.odb
source flow/setup.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# trees of core_clk, link_clk and spi_clk
# The kit's fanout limit of 8 binds clock nets too, so no buffer of the tree drives more than eight
# sinks. The macros may run up to 0.4 ns ahead of their registers, which the read paths need, inside
# the 0.6 ns skew target.
set_cts_config -sink_clustering_size 8 -apply_ndr none
clock_tree_synthesis -max_skew 0.6 -useful_skew 0.4 -max_slew 0.5
report_clock_skew -corner slow
report_clock_latency -corner slow

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# setup first, then hold at both corners with 0.1 ns in hand, which the macro inputs need
repair_design -slew_margin 60
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
