# The ECO layout's sign-off with the kit's extra DRC rules over the whole die, which takes over an
# hour
include = ["signoff/fll_chip64_eco1.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64_eco1.json"
name = "fll_chip64_eco1-extra_rules"
patience = 4

[vars]
flow = "build/fll_chip64_eco1"
config = "fll_chip64_eco1"
mode_constraints = "frozen/release-2.1/constraints"

[decks]
extra_rules = true

[[extra_bench]]
top = "fll_tb"
files = ["build/fll_chip64_eco1/src/tb/fll_tb.sv", "build/fll_chip64_eco1/src/tb/inside_checks.sv"]
defines = ["INSIDE_CHECKS"]
timescale = "1ns/1ps"
plusargs = ["+test=smoke", "+test=reset_core", "+test=reset_link", "+test=test_mode"]

# memories, simulated by the project's own models, which can hold a stuck write-data bit for the
# BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/fll_chip64_eco1/src/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/fll_chip64_eco1/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
