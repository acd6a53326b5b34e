# Sablefish-VPC sign-off limits, compact derivative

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
max_delay_ns = 0.938

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.0282]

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
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]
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

# Outline of the compact derivative: 1.6:1, long east to west, 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23000.0

# Share of the drop that leaves 1.0% to the GPU top, as for the released layouts
[[goal]]
figure = "ir_drop_pct"
max = 2.0
