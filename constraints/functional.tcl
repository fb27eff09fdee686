# Clocks, environment and interfaces shared by the func and mbist modes

# clocks
create_clock -name core_clk -period 7.519 [get_ports clk]
create_clock -name link_clk -period 24.437 [get_ports link_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test logic off
# Functional modes run with test_mode low, so the link and SPI clock muxes select their own pads.
set_case_analysis 0 [get_ports test_mode]
# Functional modes hold scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/link.tcl
source constraints/spi.tcl
# One core period from the reset pads to the synchronizers.
set reset_bound 7.519
source constraints/resets.tcl
source constraints/crossings.tcl
