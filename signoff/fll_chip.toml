include = "signoff/fll_chip.limits.toml"
design = "design.json"

# the flow's build folder; a run on another layout sets it with -D flow=FOLDER
[vars]
flow = "build/fll_chip"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_or.odb"
gds = "$flow/final.gds"

[decks]
extra_rules = false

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# memories, simulated by the project's own models, which can hold a stuck write-data bit for the
# BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# power-virus workload
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Every macro is charged its full-rate access power on top of its simulated activity, because the
# function cannot access every SRAM in every cycle: a write per cycle on the single-port macros,
# a read and a write per cycle on the two-port banks (typical Liberty energies).
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.4
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 7.9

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

# resets: asynchronous inputs, asserted at once and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, released through two-stage synchronizers in their own domains"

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

# the 5 pF board load lies beyond the output pads' own Liberty limits, but inside their tables
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_spi_miso/pad"]
reason = "a 5 pF board load exceeds the output pads' Liberty limits but lies inside their delay tables"
