# Scan capture mode

# capture
# scan_en low lets every flop capture its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Capture runs at the tester's 25 MHz, as shift does.
set scan_period 40.0
source constraints/scan.tcl
