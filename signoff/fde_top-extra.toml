# fde_top with the IHP extra rules
# The same layout as the sign-off configuration, for one run of the kit's
# extra DRC rules on the release candidate, which takes over an hour on one
# core: signoff run signoff/fde_top-extra.toml --only drc
include = "signoff/fde_top.common.toml"
name = "fde_top-extra"

[decks]
extra_rules = true
density = true
