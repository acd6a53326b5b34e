include = ["signoff/vpc_top_compact.limits.toml", "signoff/vpc_top.common.toml"]
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
# and the constraints of the 1.066 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top.func.sdc"
shift_sdc = "constraints/vpc_top.shift.sdc"

# The compact derivative, a layout of the grades' netlist at 60% starting
# utilization after its timing ECO (make DERIVATIVE=compact)
[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/compact/layout/eco.def"
gds = "$build/compact/layout/eco.gds"

# Views of the derivative, refreshed from its build by make DERIVATIVE=compact views
[[rebuilt]]
committed = "views/compact/vpc_top.lef"
built = "$build/compact/handoff/vpc_top.lef"

[[rebuilt]]
committed = "views/compact/vpc_top_SS.lib"
built = "$build/compact/handoff/vpc_top_SS.lib"

[[rebuilt]]
committed = "views/compact/vpc_top_FF.lib"
built = "$build/compact/handoff/vpc_top_FF.lib"

[[rebuilt]]
committed = "views/compact/vpc_top.pins"
built = "$build/compact/handoff/vpc_top.pins"
