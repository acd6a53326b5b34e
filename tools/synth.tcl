# vpc_top synthesis

# Take the output folder, the depth and the thread count from the command line
lassign $argv out depth threads
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# Read the SS libraries, RVT and LVT
puts "synth: reading libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the SRAM views last, because the first library sets the units (ps and fF)
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Read the layout views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef \
    $lef_dir/fakeram_256x64.lef

# Bar cells the layout cannot take
# Only DFFHQN flops have a scan twin (SDFH), which the layout swaps in, so every other flop is barred,
# and flops stay RVT. The small xp cells are barred as in the platform, for pin access.
set_dont_use {SDF* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name every cell by its unit, with logic optimized across the unit borders
# The file keeps its own border, so that its read selects stay under u_vrf for the floorplan region.
set_keep_hierarchy -all -across
set_keep_hierarchy vpc_vrf

# Read the design
puts "synth: reading RTL at VRF_DEPTH $depth"
read_rtl -top vpc_top -parameter VRF_DEPTH=$depth {*}$sources
read_sdc -read_dir /opt/signoff constraints/vpc_top.func.sdc

# Hold the clock gates, also any whose enable turns out constant
set_dont_touch [get_cells -hierarchical u_icg]

# Synthesize
puts "synth: mapping"
synthesize -effort high -stages $out/stages

# Write the netlist and reports
puts "synth: writing $out"
write_netlist -flat -paths $out/vpc_top.synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 5000 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
