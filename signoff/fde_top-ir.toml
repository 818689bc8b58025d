# fde_top static drop at the chip's feed points
# The sign-off layout, held at its supply only where the chip joins the
# TopMetal2 straps, in place of the whole length of every strap. make ir-feed
# writes the sources file from the final layout and runs the power and ir
# checks on it.
include = ["signoff/fde_top.common.toml", "$sources"]
name = "fde_top-ir"

[vars]
sources = "build/ir/fde_top-ir.sources.toml"
