# Sign-off of the derivative at 64 channels (13 SRAMs)
include = ["signoff/fll_chip64.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64.json"

# the flow's build folder; a run on another layout sets it with -D flow=FOLDER
[vars]
flow = "build/fll_chip64"
config = "fll_chip64"
mode_constraints = "frozen/release-2.1/constraints"

[decks]
extra_rules = false

# Every macro is charged its full-rate access power on top of its simulated activity, because the
# function cannot access every SRAM in every cycle: a write per cycle on the single-port macros, a
# read and a write per cycle on the two-port banks (typical Liberty energies). Each macro's
# observation trees toggle with its inputs, and their gate stays closed in the functional mode, so
# the largest tree power of each kind of macro at full-rate access, with every tree net toggling in
# half the cycles, is added too (make observe-power, 3.46 mW over the 13 trees' groups):
# 8.4 + 0.33 mW on the single-port macros and 7.9 + 0.25 mW on the banks.
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.73
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 8.15

# observation flops on the macros' inputs, inserted before global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "observation flops on the macros' inputs, whose clock gate is closed while test_mode is low"

# The bench again with checks inside the chip (synchronizer edges, reset release, idle clock gates),
# which the design's own bench may not reach. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "fll_tb"
files = ["frozen/release-2.1/tb/fll_tb.sv", "frozen/release-2.1/tb/inside_checks.sv"]
defines = ["INSIDE_CHECKS"]
timescale = "1ns/1ps"
plusargs = ["+test=smoke", "+test=reset_core", "+test=reset_link", "+test=test_mode"]

# memories, simulated by the project's own models, which can hold a stuck write-data bit for the
# BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["frozen/release-2.1/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["frozen/release-2.1/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
