# SPI interface

# At the pads the budgets count from the edge at the spi_sclk port, as for the links.
set spi [list -clock spi_clk]

# chip select and data in
# spi_cs_n also clears the shift logic, so its release is timed as recovery against spi_clk.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi -max 40.0 $spi_inputs
set_input_delay {*}$spi -min 0.0 $spi_inputs

# data out
set_output_delay {*}$spi -max 45.0 [get_ports spi_miso]
set_output_delay {*}$spi -min 0.0 [get_ports spi_miso]
