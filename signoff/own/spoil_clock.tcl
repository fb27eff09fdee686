# Copy of a layout with the port B clock pin of one bank macro disconnected, for the bad-input run
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
    if {$cut eq "" && [[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        [$inst findITerm B_CLK] disconnect
        set cut "[$inst getName]/B_CLK"
    }
}
if {$cut eq ""} {
    puts "no bank macro found"
    exit 1
}
puts "disconnected $cut"
write_def $::env(BAD_DEF)
