# Test clock and tester timing shared by the scan modes

# test clock
# In test_mode the clock muxes feed the link and SPI domains from clk, so scan_clk reaches every flop.
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# test_mode high selects clk in both clock muxes and bypasses every reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.tcl

# tester timing
# The tester drives and strobes every pin up to a quarter period after the test clock edge.
# At the pads the tester's budgets count from the edge at the clk port.
set tester [list -clock scan_clk]
set tester_inputs [get_ports {in_data[*] in_valid spi_cs_n spi_mosi}]
set_input_delay {*}$tester -max [expr {0.25 * $scan_period}] $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set tester_outputs [get_ports {out_data[*] out_valid spi_miso}]
set_output_delay {*}$tester -max [expr {0.25 * $scan_period}] $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs

# resets
# The synchronizers are bypassed, so rst_n reaches every register of the chip. The tester changes
# rst_n and link_rst_n only between patterns, with the test clock stopped, so the bound from the
# pads is one test clock period.
set reset_bound $scan_period
source constraints/resets.tcl
