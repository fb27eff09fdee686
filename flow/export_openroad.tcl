# OpenROAD database of the routed layout, read from the final DEF with the pad and bond-pad views

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/final.def
write_db $::env(BUILD)/final_or.odb
