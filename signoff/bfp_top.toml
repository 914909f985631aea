include = ["signoff/bfp_top.limits.toml", "signoff/bfp_top.sources.toml"]
design = "designs/bfp_top.json"
patience = 3

[files]
synth = "build/bfp_top/synth/bfp_top.v"
def = "build/bfp_top/final/bfp_top.def"
gds = "build/bfp_top/final/bfp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfp_top.sdc"]

[[macro]]
name = "bfp_tile"
lef = "build/bfp_tile/views/bfp_tile.lef"
gds = "build/bfp_tile/final/bfp_tile.gds"
lib = { slow = "build/bfp_tile/views/bfp_tile_slow.lib", typical = "build/bfp_tile/views/bfp_tile_typical.lib", fast = "build/bfp_tile/views/bfp_tile_fast.lib" }
report = "build/signoff/bfp_tile/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Batches end at a flush command, so the row streams' framing carries no meaning for the block.
[[allow]]
what = "unread_input"
names = ["s_row0_tlast", "s_row1_tlast"]
reason = "the specification leaves TLAST of the row streams unused: batches end at a flush command"

# the raw resets reach only the first stage of their domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous reset pins, synchronized on assertion and release in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# shift mode: the same budgets at the tester's 10 ns clocks
[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# the top's own cells and cell area in release 1.1, against 69,568 cells and 9,480.6 um2 in release 1.0
[[goal]]
figure = "placed_cells"
max = 55000

[[goal]]
figure = "cell_area_um2"
max = 8500
