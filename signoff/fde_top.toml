# fde_top: sign-off configuration
include = "signoff/fde_top.common.toml"

# The die holds four banks and about 230,000 cells, so the IHP extra rules,
# which run on one core, are left out as at a release. The bank is checked
# with them.
[decks]
extra_rules = false
