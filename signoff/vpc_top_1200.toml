include = ["signoff/vpc_top_1200.limits.toml", "signoff/vpc_top.common.toml"]
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
# and the constraints of the 1.2 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top_1200.func.sdc"
shift_sdc = "constraints/vpc_top_1200.shift.sdc"

# 1.2 GHz grade: the synthesized netlist of the 1.066 GHz grade, and the
# grade's own routed layout after its timing ECO
[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/grade_1200/layout/eco.def"
gds = "$build/grade_1200/layout/eco.gds"

# Run the workload for power at the grade's clk period
[power]
workload = "test=workload +period_ns=0.833"

# Views of the grade, refreshed from its build
[[rebuilt]]
committed = "views/grade_1200/vpc_top.lef"
built = "$build/grade_1200/handoff/vpc_top.lef"

[[rebuilt]]
committed = "views/grade_1200/vpc_top_SS.lib"
built = "$build/grade_1200/handoff/vpc_top_SS.lib"

[[rebuilt]]
committed = "views/grade_1200/vpc_top_FF.lib"
built = "$build/grade_1200/handoff/vpc_top_FF.lib"

[[rebuilt]]
committed = "views/grade_1200/vpc_top.pins"
built = "$build/grade_1200/handoff/vpc_top.pins"
