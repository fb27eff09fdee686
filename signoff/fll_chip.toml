# Sign-off of the chip at 48 channels. The kit's extra DRC rules are left out, as at a release of
# over 10,000 cells; the variant fll_chip_extra_rules runs them over the whole die.
include = ["signoff/fll_chip.limits.toml", "signoff/fll_chip_common.toml"]
design = "design.json"

# the flow's build folder; a run on another layout sets it with -D flow=FOLDER
[vars]
flow = "build/fll_chip"
config = "fll_chip"

[decks]
extra_rules = false
