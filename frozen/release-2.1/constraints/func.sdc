# Functional mode

# memory BIST off
# The BIST pins of every macro are deselected in functional mode; the mbist mode times them.
set_case_analysis 0 [get_pins *.u_macro/*_BIST_EN]

source constraints/functional.tcl
