# Hand-off views of vpc_top

set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
read_db $results/eco.odb

# Write the abstract of the routed layout
# Every layer that the layout uses is blocked over the whole die, apart from
# the pins, so that the GPU top never routes through the block.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/vpc_top.lef
  puts "handoff: wrote $handoff/vpc_top.lef"
  exit
}

# Load the one corner of this model
# A session with both corners loaded gives the fast model the slow
# clock-to-output, which would hide hold misses at the GPU top.
set timing_corners [list $view]
source [file dirname [info script]]/corners.tcl
set corner [string tolower $view]

# Time the functional mode on the extracted routes
# The constraints carry no driving cell on the ports, because the model would
# count the cell into every arc, the clock's included.
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $results/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set model $handoff/vpc_top_$view.lib
write_timing_model -corner $corner -library_name vpc_top_$view -cell_name vpc_top $model
puts "handoff: wrote $model"
