include = ["signoff/vpc_top.limits.toml", "signoff/vpc_top.common.toml"]
design = "design.json"

# The build folder of the make run that made the layout (-D build=FOLDER)
# and the constraints of the 1.066 GHz grade
[vars]
build = "build"
func_sdc = "constraints/vpc_top.func.sdc"
shift_sdc = "constraints/vpc_top.shift.sdc"

# Release 1.1: release 1.0's layout after the power-grid ECO
[files]
synth = "$build/synth/vpc_top.synth.v"
def = "$build/grid_eco/grid_eco.def"
gds = "$build/grid_eco/grid_eco.gds"

# Metal-only change of release 1.0's final layout
# The command holds each layer named here unchanged. The ECO adds supply
# metal on M3 to M6 and V2 to V5, and its rerouted signal nets change M1 to M7
# and V1 to V6, so only the layers above M7 can be named.
[frozen]
start = "$build/layout/eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "new M5 straps and via stacks feed the rails beside the SRAMs from both ends, and the signal nets that they block are routed again"

# Drop left to the GPU top, derived in the integration notes
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Released views, refreshed from the build by make views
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
