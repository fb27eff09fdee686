# Sign-off of metal-only ECO 1 (loop hold) on the release 2.1 layout of the 64-channel part. The
# design file names the patched copy of the RTL and bench that make writes into the build folder,
# and files.synth is that copy's synthesis.
include = ["signoff/fll_chip64_eco1.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64_eco1.json"

[vars]
flow = "build/fll_chip64_eco1"
config = "fll_chip64_eco1"
mode_constraints = "frozen/release-2.1/constraints"

[decks]
extra_rules = false

# as the 64-channel part, whose macros and observation trees the ECO leaves as they are
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.73
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 8.15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "observation flops on the macros' inputs, whose clock gate is closed while test_mode is low"

# A change of the metal layers alone: every cell, base layer, pin and the outline as in the release
# 2.1 layout, which make rebuilds byte for byte in the base configuration's build folder. The layers
# named here keep every wire and via, so Metal1 to Metal5 and Via1 to Via4 are the ones that change.
[frozen]
start = "build/fll_chip64/final_or.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on the release 2.1 layout, with spare cells that the die already holds"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patched bench with the checks inside the chip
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
