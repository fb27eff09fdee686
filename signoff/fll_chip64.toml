# Sign-off of the derivative at 64 channels (13 SRAMs)
include = ["signoff/fll_chip64.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64.json"

# the flow's build folder; a run on another layout sets it with -D flow=FOLDER
[vars]
flow = "build/fll_chip64"
config = "fll_chip64"

[decks]
extra_rules = false
