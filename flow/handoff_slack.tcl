# Slack of vpc_top under the hand-off constraints

set view $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)

# Load the one corner of the constraints
set timing_corners [list $view]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/slack_groups.tcl
set corner [string tolower $view]

# Time the file on the extracted routes
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
write_slack_groups $::env(HANDOFF_SLACK)
puts "handoff: slack of $::env(HANDOFF_SDC) in $::env(HANDOFF_SLACK)"
