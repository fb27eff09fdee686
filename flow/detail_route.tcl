# Filler cells and detailed route

read_db $::env(BUILD)/grt.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Plain fill only: the decap cells break the kit's Metal1 spacing rule (M1.b) beside some cells.
# Placed before the route, the fillers' rails are routed around like any cell.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -droute_time_limit 1200
check_antennas -report_file $build/reports/route_antenna.rpt

write_db $build/route.odb
write_def $build/route.def
