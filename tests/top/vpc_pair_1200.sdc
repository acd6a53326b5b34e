# Test top of two vpc_top copies, 1.2 GHz grade

# Define the compute clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the fabric clock
create_clock -name aclk -period 1250 [get_ports aclk]
set_clock_uncertainty -setup 37.5 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Propagate the clocks into the models, which carry the block's insertion
set_propagated_clock [all_clocks]

# clk and aclk come from separate pins and are not aligned.
# The block bounds its own crossings, and the top has none of its own.
set_clock_groups -asynchronous -group clk -group aclk

# Derate for on-chip variation
# The models' delay arcs are nominal and take these derates, and their setup and hold arcs carry the block's own.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Time the seeds of the driving registers
set_input_delay -clock clk 0 [get_ports seed_clk]
set_input_delay -clock aclk 0 [get_ports seed_aclk]
