# Memory BIST mode

# memory BIST on
# The BIST pins of every macro are selected, so BIST address, data and controls are timed at the core clock.
set_case_analysis 1 [get_pins *.u_macro/*_BIST_EN]

source constraints/functional.tcl
