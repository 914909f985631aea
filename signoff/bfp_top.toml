include = ["signoff/bfp_top.limits.toml", "signoff/bfp_top.sources.toml", "signoff/bfp_top.common.toml"]
design = "designs/bfp_top.json"
patience = 3

[files]
synth = "build/bfp_top/synth/bfp_top.v"
def = "build/bfp_top/final/bfp_top.def"
gds = "build/bfp_top/final/bfp_top.gds"

# the own checks of the top and the block, each given one bad input
[[fault]]
name = "tready_kept_in_reset"
patch = "tests/faults/tready_kept_in_reset.patch"
command = "make check-xcheck-top"
says = "xcheck: control outputs unknown"

[[fault]]
name = "top_chain_cut"
build = "python3 tests/faults/damage_def.py cut-pin build/bfp_top/final/bfp_top.def SI 3000"
needs = ["build/bfp_tile/final/bfp_tile.def", "build/bfp_top/final/bfp_top.def"]
command = "make check-scan-top"
says = "has no scan input"

[[fault]]
name = "tile_buffers_slvt"
build = "python3 tests/faults/damage_def.py swap-vt build/bfp_tile/final/bfp_tile.def _R _SL"
needs = ["build/bfp_tile/final/bfp_tile.def", "build/bfp_top/final/bfp_top.def"]
command = "make check-slvt"
says = "MISS bfp_tile: SLVT share"

[[fault]]
name = "tile_moved_east"
build = "python3 tests/faults/damage_def.py move build/bfp_top/final/bfp_top.def u_tile1 5"
needs = ["build/bfp_top/final/bfp_top.def"]
command = "make check-channels"
says = "MISS channel between u_tile0 and u_tile1"

[[fault]]
name = "feed_point_moved"
patch = "tests/faults/feed_point_moved.patch"
needs = ["build/bfp_tile/final/bfp_tile.def", "build/bfp_top/final/bfp_top.def"]
command = "make check-sources"
says = "does not match the routed top"

[[fault]]
name = "revision_bit_cut"
build = "python3 tests/faults/damage_def.py detach build/bfp_top/final/bfp_top.def 'u_output.line_data_n[387]$_DFF_P_' D"
needs = ["build/bfp_top/final/bfp_top.def", "build/bfp_tile/views/bfp_tile.lef"]
command = "make check-revision"
says = "does not reach u_output.line_data_n[387]/D"

# the top's own cells and cell area in release 1.1, against 69,568 cells and 9,480.6 um2 in release 1.0
[[goal]]
figure = "placed_cells"
max = 55000

[[goal]]
figure = "cell_area_um2"
max = 8500
