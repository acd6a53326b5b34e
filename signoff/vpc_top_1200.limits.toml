# Sablefish-VPC sign-off limits, 1.2 GHz grade

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 48,000 placed cells. VRF_DEPTH sets the size itself.
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.0

# Gray pointers and reset inputs
[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Pass-through, west to east
# The clk budgets are shares of the period, derived in the specification
# (1.2 GHz grade).
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI write manager on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Vertex, index, triangle and status ports
# A share counts of the period of the delay's clock, so the ports of this
# entry that are timed on aclk (aresetn and the scan ports of the aclk chains)
# take it of 1.25 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: one triangle and one vertex a cycle
[[goal]]
figure = "bench_triangle_rate_permille"
min = 1000

[[goal]]
figure = "bench_vertex_rate_permille"
min = 1000

# Outline at RTL freeze: 212.544 x 132.840 um, 1.6:1, 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28234.4

# Share of the drop that leaves 1.0% to the GPU top, derived in the integration notes
[[goal]]
figure = "ir_drop_pct"
max = 2.0
