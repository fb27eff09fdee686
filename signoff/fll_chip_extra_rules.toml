# The chip's sign-off with the kit's extra DRC rules over the whole die, which takes over an hour
include = ["signoff/fll_chip.limits.toml", "signoff/fll_chip_common.toml"]
design = "design.json"
name = "fll_chip-extra_rules"
patience = 4

[vars]
flow = "build/fll_chip"
config = "fll_chip"

[decks]
extra_rules = true
