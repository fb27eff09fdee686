# Design repair and detailed placement

read_db $::env(BUILD)/global.odb
source flow/setup.tcl
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5

# Repairs aim at 40% of each slew limit: the cells' own limit of 2.5 ns leaves edges slow enough
# to cost a nanosecond on long nets.
estimate_parasitics -placement
repair_design -slew_margin 60
repair_timing -setup
source flow/observe.tcl
observe_retap placement
detailed_placement
check_placement
global_connect

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
