# Worst slack of each path group

# Write the worst setup and hold slack of every path group, then of the paths
# from the inputs and to the outputs, which the clock groups hide
proc write_slack_groups {file} {
  set table [open $file w]
  foreach pass {groups ports} {
    if {$pass eq "ports"} {
      group_path -name inputs -from [all_inputs]
      group_path -name outputs -to [all_outputs]
    }
    foreach {side check} {max setup min hold} {
      with_output_to_variable text [list report_checks -path_delay $side -format end -digits 3 -no_line_splits]
      set group ""
      set found 0
      foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (.+)$} $line -> next]} {
          if {$group ne ""} {
            error "write_slack_groups: no slack read for the $check group $group"
          }
          set group $next
          continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$pass eq "groups" || $group in {inputs outputs}} {
            puts $table [format "%-5s %-6s %-24s %10.3f" $pass $check [string map {" " _} $group] $slack]
            incr found
          }
          set group ""
        }
      }
      if {$group ne "" || $found == 0} {
        error "write_slack_groups: no $check slack read in the $pass pass"
      }
    }
  }
  close $table
}
