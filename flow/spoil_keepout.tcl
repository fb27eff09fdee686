# Moves one standard cell into the keep-out, for a test that the floorplan check fails

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
        puts "Moved [$inst getName] into the keep-out"
        break
    }
}
write_def $::env(BAD_DEF)
