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
