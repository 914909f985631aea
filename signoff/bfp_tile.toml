include = "signoff/bfp_tile.limits.toml"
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
