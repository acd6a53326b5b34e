# Worst paths through the small-triangle cull logic

set results $::env(RESULTS_DIR)
set report_file $::env(PATHS_REPORT)
read_db $results/small_cull.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $results/small_cull.spef

# Name a timing scene by its mode and corner, such as "shift ff"
proc scene_label {scene} {
  return "[sta::scene_mode_name $scene] [lindex [split [get_name $scene] _] end]"
}

# Take the nets inside the synthesized logic alone, without the scan inverters and repair
set logic_nets [get_nets -quiet small_cull_net*]
if {[llength $logic_nets] == 0} {
  error "no net of the ECO logic in $results/small_cull.odb"
}
set report [open $report_file w]
puts $report "Worst paths through the nets of the ECO logic (small_cull_net*), on the stage's extraction"
puts $report [format "%-10s %-6s %9s  %s" scene check "slack ps" "end"]
foreach scene [sta::scenes] {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -through $logic_nets \
      -format end -digits 1 -no_line_splits]
    if {![regexp -line {^(\S+)[ \t]+.*[ \t](-?[0-9.]+) \((?:MET|VIOLATED)\)[ \t]*$} $text -> end slack]} {
      error "no $check path through the ECO logic in [scene_label $scene]"
    }
    puts $report [format "%-10s %-6s %9.1f  %s" [scene_label $scene] $check $slack $end]
  }
}
close $report
puts "new_logic_paths: wrote $report_file"
