# vpc_top functional mode, 1.2 GHz grade

# Define the compute clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the fabric clock
create_clock -name aclk -period 1250 [get_ports aclk]
set_clock_uncertainty -setup 37.5 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# Time the vertex and index ports
set stream_inputs [get_ports {vtx_valid vtx_cfg vtx_last vtx_data* idx_valid idx_last idx_data*}]
set_input_delay {*}$clk_edge -max 373.2 $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs
set_output_delay {*}$clk_edge -max 333.2 [get_ports {vtx_ready idx_ready}]
set_output_delay {*}$clk_edge -min 0 [get_ports {vtx_ready idx_ready}]

# Time the triangle port
set_input_delay {*}$clk_edge -max 373.2 [get_ports tri_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tri_ready]
set_output_delay {*}$clk_edge -max 333.2 [get_ports {tri_valid tri_data*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {tri_valid tri_data*}]

# Time the status outputs
set_output_delay {*}$clk_edge -max 333.2 [get_ports stat_*]
set_output_delay {*}$clk_edge -min 0 [get_ports stat_*]

# Time the pass-through
set_input_delay {*}$clk_edge -max 417.4 [get_ports pt_in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports pt_in_*]
set_output_delay {*}$clk_edge -max 417.4 [get_ports pt_out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports pt_out_*]

# Time the AXI write manager
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$aclk_edge -max 500 $axi_inputs
set_input_delay {*}$aclk_edge -min 0 $axi_inputs
set_output_delay {*}$aclk_edge -max 500 $axi_outputs
set_output_delay {*}$aclk_edge -min 0 $axi_outputs

# Time the scan ports on the clock of their chain
# A chain never mixes clocks, so each scan port takes the clock of the flop at its end of the chain.
# The ports of a chain that is not stitched yet stay on clk.
# The budgets are the same shares of each clock's period as the stream ports'.
array set scan_input_budget {clk 373.2 aclk 560}
array set scan_output_budget {clk 333.2 aclk 500}
set fabric_flops [lmap cell [all_registers -clock aclk -cells] { get_full_name $cell }]
proc chain_clock {ends fabric_flops} {
    foreach pin $ends {
        if {[get_full_name [$pin instance]] in $fabric_flops} { return aclk }
    }
    return clk
}
foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -flat -endpoints_only] $fabric_flops]
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max $scan_input_budget($clock) $port
    set_input_delay {*}$edge -min 0 $port
}
foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -flat -startpoints_only] $fabric_flops]
    set edge [at_mean_arrival $clock]
    set_output_delay {*}$edge -max $scan_output_budget($clock) $port
    set_output_delay {*}$edge -min 0 $port
}
set_input_delay {*}$clk_edge -max 373.2 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

# Time the reset inputs from the clock edge at the pin
# aresetn's budget is the stream inputs' share of the aclk period.
# Their bound below ignores clock latency, and a budget from the mean arrival would add the insertion delay to it.
set_input_delay -clock clk -max 373.2 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock aclk -max 560 [get_ports aresetn]
set_input_delay -clock aclk -min 0 [get_ports aresetn]

# rst_n and aresetn are asynchronous and reach only the first stage of their reset synchronizers.
# Bound them to one clk period like the other crossings.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Bound the crossings between clk and aclk
# Gray pointers, synchronized levels and the FIFO words that a synchronized pointer releases cross here.
# Each path is bounded to one clk period, so that no word arrives later than the pointer that announces it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
