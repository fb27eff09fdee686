# Scan replacement: every flop becomes its scan twin, before the power grid is built

read_db $::env(BUILD)/floorplan.odb
source flow/setup.tcl

# The twin has the same pins plus the scan data and scan enable inputs, which the stitching after
# global placement connects. The instance is made anew under the same name, with the same nets.
set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_df(rbpq?_\d)$} $name -> kind]} continue
    set twin [[ord::get_db] findMaster sg13g2_sdf$kind]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    incr replaced
}
puts "Scan replacement: $replaced flops"

write_db $build/scan.odb
write_def $build/scan.def
