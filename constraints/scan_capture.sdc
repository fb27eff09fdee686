# Scan capture mode

# capture
# scan_en low lets every flop capture its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Capture runs at speed, at the core clock's period, which the sign-off limits bind for every mode
# but shift.
set scan_period 7.519
source constraints/scan.tcl
