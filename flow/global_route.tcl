# Global route, repairs on routed estimates and antenna repair

read_db $::env(BUILD)/cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity
# Metal2 and Metal3 lose most of their tracks to pin access and vias in the cell rows, so the global
# route keeps only what the router can really use there; lower adjustments overflowed in detailed
# routing with thousands of shorts.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# repairs on the routed estimates, hold with 0.1 ns in hand in every mode at both corners
repair_design -slew_margin 60
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
source flow/observe.tcl
observe_retap "global route"
detailed_placement
check_placement

# antennas: diodes where bridges on the upper layers cannot cure a net
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

# The route that detailed routing takes must fit: any overflow stops the stage here.
global_route -congestion_report_file $build/reports/congestion.rpt
check_antennas
global_connect

write_db $build/grt.odb
write_def $build/grt.def
