include = ["signoff/bfp_top.limits.toml", "signoff/bfp_top.sources.toml", "signoff/bfp_top.common.toml"]
name = "bfp_top-revision_0201"
design = "build/eco/revision_0201/design.json"
patience = 3

[files]
synth = "build/eco/revision_0201/synth/bfp_top.v"
def = "build/eco/revision_0201/final/bfp_top.def"
gds = "build/eco/revision_0201/final/bfp_top.gds"

# metal only: the cells, their places, the pins, the outline and the ports of the 2.0 top
[frozen]
start = "build/bfp_top/final/bfp_top.def"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "revision 0x0201 on the 2.0 top: bit 0 read from its tie-high cell in place of its tie-low cell, in metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# bit 0's tie-high net gains the readers that its tie-low net loses
[[goal]]
figure = "nets_rerouted"
max = 2
