# Settings that every configuration shares. Each configuration's own file names its limits, design
# file, build folder ($flow), view names ($config), the folder of its mode constraints
# ($mode_constraints), the bench with checks inside the chip and the memories' simulation models,
# which come from the sources that it builds from.

[files]
synth = "$flow/synth.v"
odb = "$flow/final_or.odb"
gds = "$flow/final.gds"

# corners, with the pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["$mode_constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["$mode_constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["$mode_constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["$mode_constraints/scan_capture.sdc"]

# power-virus workload
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The macro-power addition is each configuration's, since the 64-channel part adds its observation trees.

# scan stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after global placement and run only in test mode"

# board: every input driven like a buffer of drive 4, every output loaded with 5 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# resets: asynchronous inputs, asserted at once and released through each domain's synchronizer, and
# seen by the other domain through a sync_cell that clears its side of both FIFOs
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
to = ["u_core.u_core_reset_sync.u_sync.u_stage*", "u_core.u_link_reset_sync.u_sync.u_stage*",
      "u_core.u_core_reset_to_link.u_stage1", "u_core.u_link_reset_to_core.u_stage1"]
modes = ["func", "mbist"]
reason = "outside reset pins, released through two-stage synchronizers in their own domains and passed to the other domain through a sync_cell"

# test modes: every reset synchronizer is bypassed
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode rst_n clears every flop directly through the reset muxes, which deselect link_rst_n. The tester changes rst_n only between patterns, with the test clock stopped"

# SPI chip select
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func", "mbist"]
reason = "spi_cs_n high clears the SPI shift logic directly while spi_sclk is stopped, and its release is timed as recovery against spi_clk"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.wr_gray"]
to = ["u_core.u_in_fifo.g_sync[*].u_wr_to_rd.u_stage1"]
modes = ["func", "mbist"]
reason = "Gray write pointer of the input FIFO, link_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.rd_gray"]
to = ["u_core.u_in_fifo.g_sync[*].u_rd_to_wr.u_stage1"]
modes = ["func", "mbist"]
reason = "Gray read pointer of the input FIFO, core_clk to link_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out_fifo.wr_gray"]
to = ["u_core.u_out_fifo.g_sync[*].u_wr_to_rd.u_stage1"]
modes = ["func", "mbist"]
reason = "Gray write pointer of the output FIFO, core_clk to link_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out_fifo.rd_gray"]
to = ["u_core.u_out_fifo.g_sync[*].u_rd_to_wr.u_stage1"]
modes = ["func", "mbist"]
reason = "Gray read pointer of the output FIFO, link_clk to core_clk"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.entry"]
modes = ["func", "mbist"]
reason = "input FIFO entries, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fifo.entry"]
modes = ["func", "mbist"]
reason = "output FIFO entries, read only while the synchronized write pointer shows them written"

# SPI request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle"]
to = ["u_core.u_spi_regs.u_req_sync.u_stage1"]
modes = ["func", "mbist"]
reason = "request toggle, spi_clk to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_read", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
modes = ["func", "mbist"]
reason = "request fields, held from the toggle until the acknowledge and sampled only in the cycle where the synchronized toggle differs from the core's copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.ack_toggle"]
to = ["u_core.u_spi_slave.u_ack_sync.u_stage1"]
modes = ["func", "mbist"]
reason = "acknowledge toggle, core_clk to spi_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.ack_data"]
modes = ["func", "mbist"]
reason = "read data, held from the acknowledge and taken only while the synchronized acknowledge matches the request toggle"

# core reset state into the SPI domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.request_released"]
to = ["u_core.u_spi_slave.u_core_sync.u_stage1"]
modes = ["func", "mbist"]
reason = "core out of reset, core_clk to spi_clk, so that the slave refuses a transfer while the core is in reset"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.request_released"]
to = ["u_core.u_spi_slave.req_toggle", "u_core.u_spi_slave.req_read", "u_core.u_spi_slave.req_addr",
      "u_core.u_spi_slave.req_wdata"]
modes = ["func", "mbist"]
reason = "clears the held request asynchronously only while spi_cs_n also holds the shift logic in reset, when spi_sclk is stopped"

# sticky flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow"]
to = ["u_core.u_overflow_sync.u_stage1"]
modes = ["func", "mbist"]
reason = "sticky input overflow bit, link_clk to core_clk"

# tester in scan shift and capture: pins driven and strobed up to a quarter period after the test clock
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["scan_capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the board's 5 pF lies beyond the output pads' own Liberty limits, but inside their tables
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_spi_miso/pad"]
reason = "every output drives the correlator's input pin (about 3 pF with package, pad and ESD) over about 20 mm of board trace (about 2 pF); the 5 pF exceed the pads' Liberty capacitance limits but lie inside their delay tables"

# hand-off views, committed in views/ and rebuilt by make handoff, each named in full, because a
# pattern on one configuration's name would also take the views of an ECO named after it
[[rebuilt]]
committed = "views/$config.lef"
built = "build/handoff/$config.lef"

[[rebuilt]]
committed = "views/${config}_slow.lib"
built = "build/handoff/${config}_slow.lib"

[[rebuilt]]
committed = "views/${config}_typ.lib"
built = "build/handoff/${config}_typ.lib"

[[rebuilt]]
committed = "views/${config}_fast.lib"
built = "build/handoff/${config}_fast.lib"

[[rebuilt]]
committed = "views/${config}_func.sdc"
built = "build/handoff/${config}_func.sdc"

[[rebuilt]]
committed = "views/${config}_mbist.sdc"
built = "build/handoff/${config}_mbist.sdc"

[[rebuilt]]
committed = "views/${config}_scan_shift.sdc"
built = "build/handoff/${config}_scan_shift.sdc"

[[rebuilt]]
committed = "views/${config}_scan_capture.sdc"
built = "build/handoff/${config}_scan_capture.sdc"
