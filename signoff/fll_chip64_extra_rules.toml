# The 64-channel chip's sign-off with the kit's extra DRC rules over the whole die, which takes over
# an hour
include = ["signoff/fll_chip64.limits.toml", "signoff/fll_chip_common.toml"]
design = "designs/fll_chip64.json"
name = "fll_chip64-extra_rules"
patience = 4

[vars]
flow = "build/fll_chip64"
config = "fll_chip64"

[decks]
extra_rules = true
