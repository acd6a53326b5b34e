include = ["signoff/vpc_top.limits.toml", "signoff/vpc_top.common.toml"]
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
# and the constraints of the 1.066 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top.func.sdc"
shift_sdc = "constraints/vpc_top.shift.sdc"

# Release 1.0: the routed layout after the timing ECO
[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/layout/eco.def"
gds = "$build/layout/eco.gds"
