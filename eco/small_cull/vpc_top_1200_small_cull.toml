include = ["signoff/vpc_top_1200.limits.toml", "signoff/vpc_top.common.toml"]
design = "$build/small_cull/design.json"

# The build folder of the make run that made the layout (-D build=FOLDER),
# the cases of the power run and the constraints of the 1.2 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top_1200.func.sdc"
shift_sdc = "constraints/vpc_top_1200.shift.sdc"
power_cases = "small_cull/src/tests/cases"

# Release 1.4 of the 1.2 GHz grade: release 1.3's layout after the
# small-triangle cull ECO, against the synthesized patched RTL
[files]
synth = "$build/small_cull/synth/vpc_top.synth.v"
def = "$build/grade_1200/small_cull/small_cull.def"
gds = "$build/grade_1200/small_cull/small_cull.gds"

# Functional change of release 1.3's routed layout
# The ECO adds registers, logic and repair buffers on free sites, joins the
# new registers to existing clock nets and scan chains, and routes the nets
# that it changes, so that the netlist, the signal layers and the clock nets'
# sinks change. No released cell moves, and no clock buffer is added.
[frozen]
start = "$build/grade_1200/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the small-triangle cull is added by an ECO on the released layout, which keeps its ports, pins, outline and every placed cell"

# Drop left to the GPU top, derived in the integration notes
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0049

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0049

[[goal]]
figure = "bench_min_triangle_rate_permille"
min = 1000

[[goal]]
figure = "bench_min_vertex_rate_permille"
min = 1000

# Run the workload for power at the grade's clk period
# The patched workload sets small. -D power_cases=FOLDER (under the build
# folder) takes the workload of another copy of the cases, such as the
# released one with bit 3 cleared.
[power]
workload = "+test=workload +cases=$build/$power_cases +period_ns=0.833"

# Views of the ECO layout, refreshed from its build by make small-cull-views
[[rebuilt]]
committed = "views/grade_1200_small_cull/vpc_top.lef"
built = "$build/grade_1200/small_cull/handoff/vpc_top.lef"

[[rebuilt]]
committed = "views/grade_1200_small_cull/vpc_top_SS.lib"
built = "$build/grade_1200/small_cull/handoff/vpc_top_SS.lib"

[[rebuilt]]
committed = "views/grade_1200_small_cull/vpc_top_FF.lib"
built = "$build/grade_1200/small_cull/handoff/vpc_top_FF.lib"

[[rebuilt]]
committed = "views/grade_1200_small_cull/vpc_top.pins"
built = "$build/grade_1200/small_cull/handoff/vpc_top.pins"
