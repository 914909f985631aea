include = ["signoff/bfp_tile.limits.toml", "signoff/bfp_tile.sources.toml", "signoff/bfp_tile.common.toml"]
name = "bfp_tile-inverter_pair"
design = "designs/bfp_tile.json"

[files]
synth = "build/eco/inverter_pair/synth/bfp_tile.v"
def = "build/eco/inverter_pair/final/bfp_tile.def"
gds = "build/eco/inverter_pair/final/bfp_tile.gds"

# metal only: the cells, their places, the pins and the outline of the base, and its logic but for the
# inverter pair
[frozen]
start = "build/bfp_tile/final/bfp_tile.def"
keep = ["base_layers", "pins", "outline", "ports", "logic"]
reason = "two spare inverters in series put into one register's data input, in metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the register's data net is cut in three, and the spares' tie-low net loses their inputs
[[goal]]
figure = "nets_rerouted"
max = 6
