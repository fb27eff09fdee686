# Global placement, then scan stitching by location and the spare cells

read_db $::env(BUILD)/grid.odb
source flow/setup.tcl
read_modes $::all_modes
set_routing_layers -signal Metal2-Metal5

source flow/observe.tcl
observe_insert
global_placement -timing_driven -routability_driven -density 0.55 -routability_max_density 0.75
observe_release
source flow/scan_stitch.tcl
source flow/spare_cells.tcl
global_connect

write_db $build/global.odb
write_def $build/global.def
write_verilog $build/global.v
