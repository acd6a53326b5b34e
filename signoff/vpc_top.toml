include = "signoff/vpc_top.limits.toml"
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_top.shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains are inserted and stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
