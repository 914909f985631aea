include = ["signoff/bfp_top.limits.toml", "signoff/bfp_top.sources.toml", "signoff/bfp_top.common.toml"]
name = "bfp_top-start_phase"
design = "build/eco/start_phase/design.json"
patience = 3

[files]
synth = "build/eco/start_phase/synth/bfp_top.v"
def = "build/eco/start_phase/final/bfp_top.def"
gds = "build/eco/start_phase/final/bfp_top.gds"

# metal only: the cells, their places, the pins, the outline and the ports of release 1.2
[frozen]
start = "build/bfp_top/final/bfp_top.def"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "release 1.3: the start phase of each batch in status word 5 bit 2 and revision 0x0103, on spare cells in metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the patch list: 26 nets routed again (build/eco/start_phase/layout/nets.txt) and two left with one pin and
# no wiring, the output register's old data net and revision bit 0's tie-low net
[[goal]]
figure = "nets_rerouted"
max = 28
