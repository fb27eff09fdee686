# Revision B's sign-off with the kit's extra DRC rules over the whole die, which takes over an hour
include = ["signoff/fll_chip64b.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64b.json"
name = "fll_chip64b-extra_rules"
patience = 4

[vars]
flow = "build/fll_chip64b"
config = "fll_chip64b"
mode_constraints = "constraints"

[decks]
extra_rules = true
# The kit's deck checks the space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) with shielding on,
# which hides two wide lines side by side, such as the core ring's, so our own deck checks them
# without shielding.
own = ["signoff/rules/wide_line_space.drc"]

[[extra_bench]]
top = "fll_tb"
files = ["tb/fll_tb.sv", "tb/inside_checks.sv"]
defines = ["INSIDE_CHECKS"]
timescale = "1ns/1ps"
plusargs = ["+test=smoke", "+test=reset_core", "+test=reset_link", "+test=test_mode"]

# memories, simulated by the project's own models, which can hold a stuck write-data bit for the
# BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
