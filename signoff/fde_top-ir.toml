# fde_top static drop at other feed points
# The sign-off layout, held at its supply only at the points of the sources
# file given, for feeds that the chip must not use. make ir-feed-west writes
# the file from the final layout and runs the power and ir checks on it.
include = ["signoff/fde_top.common.toml", "$sources"]
name = "fde_top-ir"

[vars]
sources = "build/ir/fde_top-ir-west.sources.toml"
