# Clock domain crossings

# Every path between the core, link and SPI domains goes into a two-stage synchronizer (Gray pointers,
# request and acknowledge toggles, sticky flags, the other domain's reset) or carries data that such a
# synchronized pointer or toggle guards. Each gets a bound of one core period, so that a pointer's bits
# arrive within one cycle of each other, and no hold check, because the receiving side samples later.
foreach {launch capture} {core_clk link_clk link_clk core_clk core_clk spi_clk spi_clk core_clk} {
    # Crossing bound between two asynchronous clocks.
    set_max_delay -ignore_clock_latency 7.519 -from [get_clocks $launch] -to [get_clocks $capture]
    # The synchronizer samples later, so hold does not apply across the crossing.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

