# Synthesis of fll_chip, run by tools.mk as: gatesyn tools/synth.tcl

set_thread_count $::env(THREADS)

# libraries, slow corner; the standard cells first set the units, the macros come last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIBS)
read_liberty {*}$::env(SLOW_MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)

# registers as written, for the equivalence check and the sign-off's register pairing
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every constant pin gets its own tie cell, so that no tie net is shared across the die
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# the configuration's defines, such as NUM_CHANNELS
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top fll_chip {*}$defines {*}$::env(RTL)
# A released configuration's mode file sits beside its frozen sources and sources the shared files
# in constraints/, which the reader must be allowed into.
read_sdc -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_design_area
write_netlist -flat $::env(SYNTH_NETLIST)
