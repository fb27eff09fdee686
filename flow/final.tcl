# Final database, DEF and netlist of the routed layout

read_db $::env(BUILD)/eco.odb
source flow/setup.tcl
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
