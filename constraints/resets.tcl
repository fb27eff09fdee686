# Chip resets

# rst_n and link_rst_n assert asynchronously and are released through two-stage synchronizers. Each is
# timed at its own domain's clock, so that recovery and removal are checked at its synchronizer, and
# its path into the other domain's synchronizer is a crossing.
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival link_clk] 0.0 [get_ports link_rst_n]
