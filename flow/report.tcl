# Timing and congestion report of the placed vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/detail_place.odb
source [file dirname [info script]]/settings.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Report the worst slack, the total and the ten worst paths at SS
set timing $reports/timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {input_pins slew cap fanout} -digits 1 >> $timing

# Count the cell inputs and the wire along a path
# The wire is the sum of the driver-to-load distances, so a net that fans out
# counts only the branch that the path takes, as the crow flies.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc path_summary {path_end} {
  set wire 0
  set stages 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set location [pin_location $pin]
    if {$previous ne "" && ([get_property $pin direction] eq "input" || [get_property $pin is_port])} {
      set wire [expr {$wire + abs([lindex $previous 0] - [lindex $location 0]) + abs([lindex $previous 1] - [lindex $location 1])}]
      incr stages
    }
    set previous $location
  }
  return [format "slack %7.1f ps, %2d cell inputs, %6.1f um of wire, %s to %s" \
    [get_property $path_end slack] $stages [expr {$wire / double($::dbu)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Summarize the ten worst paths
set file [open $timing a]
puts $file "\nTen worst paths"
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
  puts $file [path_summary $path_end]
}
close $file

# Trace the worst file read, from the address registers to the cull operands
set operands [get_pins -quiet {u_cull.operand*/D}]
if {[llength $operands] > 0} {
  set read $reports/file_read.rpt
  report_checks -path_delay max -to $operands -fields {input_pins slew cap fanout} -digits 1 > $read
  set summary "file read: [path_summary [lindex [find_timing_paths -path_delay max -to $operands -group_path_count 1] 0]]"
  puts $summary
  set file [open $read a]
  puts $file $summary
  close $file
}

# Estimate congestion by a global route that is thrown away
utl::teeFileBegin $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_places.rpt
report_design_area
utl::teeFileEnd
