include = ["signoff/bfp_tile.limits.toml", "signoff/bfp_tile.sources.toml"]
design = "designs/bfp_tile.json"

[files]
synth = "build/bfp_tile/synth/bfp_tile.v"
def = "build/bfp_tile/final/bfp_tile.def"
gds = "build/bfp_tile/final/bfp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfp_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfp_tile.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# The tile's own port budgets. Every port meets a staging register of the top beside the tile, which
# keeps 60% of the cycle; the tile's reset tree keeps 60% of it for rst_n.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# cells and cell area of release 1.1, against 28,010 cells and 4,099.3 um2 in release 1.0
[[goal]]
figure = "placed_cells"
max = 26000

[[goal]]
figure = "cell_area_um2"
max = 3850
