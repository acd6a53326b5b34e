include = ["signoff/vpc_top.limits.toml", "signoff/vpc_top.common.toml"]
design = "$build/small_cull/design.json"

# The build folder of the make run that made the layout (-D build=FOLDER),
# the cases of the power run and the constraints of the 1.066 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top.func.sdc"
shift_sdc = "constraints/vpc_top.shift.sdc"
power_cases = "small_cull/src/tests/cases"

# Release 1.4 of the 1.066 GHz grade: release 1.1's layout after the
# small-triangle cull ECO, against the synthesized patched RTL
[files]
synth = "$build/small_cull/synth/vpc_top.synth.v"
def = "$build/small_cull/layout/small_cull.def"
gds = "$build/small_cull/layout/small_cull.gds"

# Functional change of release 1.1's routed layout
# The ECO adds registers, logic and repair buffers on free sites, joins the
# new registers to existing clock nets and scan chains, and routes the nets
# that it changes, so that the netlist, the signal layers and the clock nets'
# sinks change. No released cell moves, and no clock buffer is added.
[frozen]
start = "$build/grid_eco/grid_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the small-triangle cull is added by an ECO on the released layout, which keeps its ports, pins, outline and every placed cell"

# Drop left to the GPU top, derived in the integration notes
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Run the workload for power
# The patched workload sets small. -D power_cases=FOLDER (under the build
# folder) takes the workload of another copy of the cases, such as the
# released one with bit 3 cleared.
[power]
workload = "+test=workload +cases=$build/$power_cases"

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

# Views of the ECO layout, refreshed from its build by make small-cull-views
[[rebuilt]]
committed = "views/small_cull/vpc_top.lef"
built = "$build/small_cull/layout/handoff/vpc_top.lef"

[[rebuilt]]
committed = "views/small_cull/vpc_top_SS.lib"
built = "$build/small_cull/layout/handoff/vpc_top_SS.lib"

[[rebuilt]]
committed = "views/small_cull/vpc_top_FF.lib"
built = "$build/small_cull/layout/handoff/vpc_top_FF.lib"

[[rebuilt]]
committed = "views/small_cull/vpc_top.pins"
built = "$build/small_cull/layout/handoff/vpc_top.pins"
