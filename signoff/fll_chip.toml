# Sign-off of the chip. The kit's extra DRC rules are left out, as at a release of over 10,000
# cells; the variant fll_chip_extra_rules runs them over the whole die.
include = "signoff/fll_chip_common.toml"

[decks]
extra_rules = false
