# The chip's sign-off with the kit's extra DRC rules over the whole die, which takes over an hour
include = "signoff/fll_chip_common.toml"
name = "fll_chip-extra_rules"
patience = 4

[decks]
extra_rules = true
