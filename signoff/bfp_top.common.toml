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
