# The chip's sign-off with the kit's extra DRC rules over the whole die, which takes over an hour
include = ["signoff/fll_chip.limits.toml", "signoff/fll_chip_common.toml"]
design = "design.json"
name = "fll_chip-extra_rules"
patience = 4

[vars]
flow = "build/fll_chip"
config = "fll_chip"
mode_constraints = "frozen/release-2.1/constraints"

[decks]
extra_rules = true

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
