# Sign-off of revision B of the 64-channel part, an all-layer respin with the loop hold and the
# revision register in its RTL
include = ["signoff/fll_chip64b.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64b.json"

[vars]
flow = "build/fll_chip64b"
config = "fll_chip64b"
mode_constraints = "constraints"

[decks]
extra_rules = false
# The kit's deck checks the space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) with shielding on,
# which hides two wide lines side by side, such as the core ring's, so our own deck checks them
# without shielding.
own = ["signoff/rules/wide_line_space.drc"]

# full-rate access power of each macro and the largest observation-tree power of its kind, added as
# at release 2.1, whose macros and observation trees revision B keeps
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.73
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 8.15

# observation flops on the macros' inputs, inserted before global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "observation flops on the macros' inputs, whose clock gate is closed while test_mode is low"

# A drop-in replacement for the release 2.1 die: its pin shapes, pin order and outline are those of
# the release 2.1 final layout, which make rebuilds byte for byte in that configuration's folder.
# Cells, wires and grid are new.
[frozen]
start = "build/fll_chip64/final_or.odb"
keep = ["pins", "pin_order", "outline"]
reason = "all-layer respin that must fit the release 2.1 package and board"

# the bench with the checks inside the chip
[[extra_bench]]
top = "fll_tb"
files = ["tb/fll_tb.sv", "tb/inside_checks.sv"]
defines = ["INSIDE_CHECKS"]
timescale = "1ns/1ps"
plusargs = ["+test=smoke", "+test=reset_core", "+test=reset_link", "+test=test_mode", "+test=mbist"]

# closed-loop pull-in from a constant tone, with and without the integral path, which the main
# bench has no room for
[[extra_bench]]
top = "fll_tb"
files = ["tb/fll_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=pull_in", "+test=pull_in_ki0"]

# memories, simulated by the project's own models, which can hold a stuck write-data bit for the
# BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
