# Sign-off of the chip at 48 channels. The kit's extra DRC rules are left out, as at a release of
# over 10,000 cells; the variant fll_chip_extra_rules runs them over the whole die.
include = ["signoff/fll_chip.limits.toml", "signoff/fll_chip_common.toml"]
design = "design.json"

# the flow's build folder; a run on another layout sets it with -D flow=FOLDER
[vars]
flow = "build/fll_chip"
config = "fll_chip"
mode_constraints = "frozen/release-2.1/constraints"

[decks]
extra_rules = false

# Every macro is charged its full-rate access power on top of its simulated activity, because the
# function cannot access every SRAM in every cycle: a write per cycle on the single-port macros,
# a read and a write per cycle on the two-port banks (typical Liberty energies).
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.4
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 7.9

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
