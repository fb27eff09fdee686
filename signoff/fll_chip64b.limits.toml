# Chuncheonite-FLL chip at 64 channels, revision B (all-layer respin with the loop hold): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling, twice the planned 30,000 at 64 channels

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times power-virus power

# Signal routing on Metal1 to Metal5 is the specification's, but sign-off's [routing] top layer
# counts the chip's ports, which are bond pads on TopMetal2; the project's own check of the routed
# wires holds signal nets to Metal5.

[decks]
density = true                 # filled chip

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.23]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.23]

# input link, at the pins
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [2.0, 11.0]

# output link, at the pins
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 12.4]

# SPI, at the pins
[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]

# one channel update per 640 core cycles, sustained
[[goal]]
figure = "bench_update_interval_cycles"
max = 640

# last input beat to last output beat, without contention
[[goal]]
figure = "bench_update_latency_cycles"
max = 800

# outline at RTL freeze: 52% starting utilization gives a 2,489 x 3,001 um die
[[goal]]
figure = "die_area_um2"
max = 7480000
