include = ["signoff/vpc_top.limits.toml", "signoff/vpc_top.common.toml"]
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
# and the constraints of the 1.066 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top.func.sdc"
shift_sdc = "constraints/vpc_top.shift.sdc"

# The 1.066 GHz grade: the routed layout after its timing ECO
[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/layout/eco.def"
gds = "$build/layout/eco.gds"

# Drop left to the GPU top, derived in the integration notes
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Views of the grade, refreshed from its build by make views
[[rebuilt]]
committed = "views/vpc_top.lef"
built = "$build/handoff/vpc_top.lef"

[[rebuilt]]
committed = "views/vpc_top_SS.lib"
built = "$build/handoff/vpc_top_SS.lib"

[[rebuilt]]
committed = "views/vpc_top_FF.lib"
built = "$build/handoff/vpc_top_FF.lib"

[[rebuilt]]
committed = "views/vpc_top.pins"
built = "$build/handoff/vpc_top.pins"
