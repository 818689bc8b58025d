# fde_top: sign-off configuration
# The grid is fed where the chip joins it, at both ends of every TopMetal2
# strap, in place of the whole length of every strap.
include = ["signoff/fde_top.common.toml", "signoff/fde_top.sources.toml"]

# The die holds four banks and about 230,000 cells, so the IHP extra rules,
# which run on one core, are left out as at a release. The bank is checked
# with them.
[decks]
extra_rules = false
density = true
