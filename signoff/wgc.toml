include = ["signoff/wgc.limits.toml", "signoff/wgc.bumps.toml"]
design = "design.json"

[files]
synth = "build/wgc/synth.v"
def = "build/wgc/final.def"
gds = "build/wgc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wgc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgc.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
