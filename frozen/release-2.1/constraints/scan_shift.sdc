# Scan shift mode

# shift
# scan_en high selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

set scan_period 40.0
source constraints/scan.tcl
