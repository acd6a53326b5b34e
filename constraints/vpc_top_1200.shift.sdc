# vpc_top scan shift mode, 1.2 GHz grade

# Define the compute clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the fabric clock
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 300 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Set the port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival at the registers, which follows the tree
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set aclk_edge [at_mean_arrival aclk]

# Time the ports on clk
# The tester drives rst_n as an ordinary input while it shifts, so it keeps its budget and hold check here.
set clk_inputs [get_ports -filter "direction == input" {vtx_* idx_* tri_* pt_in_* rst_n scan_en}]
set clk_outputs [get_ports -filter "direction == output" {vtx_* idx_* tri_* pt_out_* stat_*}]
set_input_delay {*}$clk_edge -max 2500 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2500 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Time the ports on aclk
set aclk_inputs [get_ports -filter "direction == input" {axi_* aresetn}]
set aclk_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$aclk_edge -max 2500 $aclk_inputs
set_input_delay {*}$aclk_edge -min 0 $aclk_inputs
set_output_delay {*}$aclk_edge -max 2500 $aclk_outputs
set_output_delay {*}$aclk_edge -min 0 $aclk_outputs

# Time the scan ports on the clock of their chain
# A chain never mixes clocks, so each scan port takes the clock of the flop at its end of the chain.
# The ports of a chain that is not stitched yet stay on clk.
set fabric_flops [lmap cell [all_registers -clock aclk -cells] { get_full_name $cell }]
proc chain_clock {ends fabric_flops} {
    foreach pin $ends {
        if {[get_full_name [$pin instance]] in $fabric_flops} { return aclk }
    }
    return clk
}
foreach port [get_ports scan_in*] {
    set edge [at_mean_arrival [chain_clock [get_fanout -from $port -flat -endpoints_only] $fabric_flops]]
    set_input_delay {*}$edge -max 2500 $port
    set_input_delay {*}$edge -min 0 $port
}
foreach port [get_ports scan_out*] {
    set edge [at_mean_arrival [chain_clock [get_fanin -to $port -flat -startpoints_only] $fabric_flops]]
    set_output_delay {*}$edge -max 2500 $port
    set_output_delay {*}$edge -min 0 $port
}

# Bound the crossings between clk and aclk
# The functional crossings are timed in this mode too, and keep the bound of one clk period from functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
# Hold has no meaning between the two clocks, which come from separate pins and are not aligned.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
