# ECO logic synthesis

# Take the output netlist, the top module and the sources from the command line
lassign $argv netlist top period
set sources [lrange $argv 3 end]
set_thread_count 1

# Read the SS libraries of the layout, RVT and LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Bar the cells that the layout's repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

read_rtl -top $top {*}$sources
synthesize -effort high -period $period
write_netlist -flat $netlist
report_cell_usage -flat
report_checks -path_count 1
