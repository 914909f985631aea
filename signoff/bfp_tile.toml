include = ["signoff/bfp_tile.limits.toml", "signoff/bfp_tile.sources.toml", "signoff/bfp_tile.common.toml"]
design = "designs/bfp_tile.json"

[files]
synth = "build/bfp_tile/synth/bfp_tile.v"
def = "build/bfp_tile/final/bfp_tile.def"
gds = "build/bfp_tile/final/bfp_tile.gds"

# the own checks of the tile, each given one bad input
[[fault]]
name = "credit_kept_in_reset"
patch = "tests/faults/credit_kept_in_reset.patch"
command = "make check-xcheck-tile"
says = "xcheck: control outputs unknown"

[[fault]]
name = "tile_chain_cut"
build = "python3 tests/faults/damage_def.py cut-pin build/bfp_tile/final/bfp_tile.def SI 2000"
needs = ["build/bfp_tile/final/bfp_tile.def"]
command = "make check-scan-tile"
says = "has no scan input"

[[fault]]
name = "tile_flop_unchained"
build = "python3 tests/faults/damage_def.py unchain build/bfp_tile/final/bfp_tile.def 1000"
needs = ["build/bfp_tile/final/bfp_tile.def"]
command = "make check-scan-tile"
says = "scan flip-flops on no chain"

[[fault]]
name = "tile_islands_removed"
build = "python3 tests/faults/damage_def.py remove-islands build/bfp_tile/final/bfp_tile.def 62 84 40"
needs = ["build/bfp_tile/final/bfp_tile.def"]
command = "make check-spares-tile"
says = "um from an island"

# cells of release 1.1, against 28,010 in release 1.0
[[goal]]
figure = "placed_cells"
max = 26000

# cell area of release 1.1 (3,850 um2, against 4,099.3 in release 1.0), raised by the spare islands
[[goal]]
figure = "cell_area_um2"
max = 3980
