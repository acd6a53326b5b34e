# Setup endpoints of a routed vpc_top by slack, path group and unit

set out $::env(ENDPOINT_REPORT)
read_db $::env(ENDPOINT_DB)
set timing_corners {SS}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $::env(ENDPOINT_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out w]
proc say {line} {
  puts $::report $line
  puts "endpoint_slack: $line"
}
say "Setup at SS of [file tail $::env(ENDPOINT_DB)] with its extraction, against $::env(SDC_FILE), in ps"
say ""

# Name the unit of a pin by its instance, as the placement report counts cells
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_stream\.u_[a-z_]+|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return [expr {[get_property $pin is_port] ? "port" : "other"}]
}

# Name the path group of an endpoint as the sign-off groups do: inputs and outputs apart from the clocks
proc group_of {path_end} {
  if {[get_property [get_property $path_end startpoint] is_port]} {
    return inputs
  }
  if {[get_property [get_property $path_end endpoint] is_port]} {
    return outputs
  }
  set clock [get_property $path_end endpoint_clock]
  return [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

# Count the cell inputs and the wire along a path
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
  return [format "%7.1f %3d %7.1f %s -> %s" [get_property $path_end slack] $stages [expr {$wire / double($::dbu)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Collect every setup endpoint with under 100 ps of slack, one path each
set limit 100.0
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
if {[llength $ends] == 0} {
  error "no setup endpoint read under $limit ps"
}

# Tally the endpoints by path group and unit
set bins {-80 -60 -40 -20 0 20 50 100}
set counts {}
set totals {}
set failing {}
set tns {}
set worst {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set endpoint [get_property $path_end endpoint]
  set unit [unit_of [expr {[get_property $endpoint is_port] ? [get_property $path_end startpoint] : $endpoint}]]
  foreach key [list [list group [group_of $path_end]] [list unit $unit]] {
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    dict incr counts [list {*}$key $bin]
    dict incr totals $key
    if {$slack < 0} {
      dict incr failing $key
      dict set tns $key [expr {([dict exists $tns $key] ? [dict get $tns $key] : 0.0) + $slack}]
    }
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}

# Write one table of endpoint counts below each slack, worst first
proc write_table {kind} {
  set header [format "%-22s %8s %8s %10s" $kind worst failing TNS]
  foreach edge $::bins {
    append header [format " %7s" "<$edge"]
  }
  say $header
  set rows {}
  dict for {key total} $::totals {
    if {[lindex $key 0] eq $kind} {
      lappend rows [list [lindex $key 1] [dict get $::worst $key]]
    }
  }
  foreach row [lsort -real -index 1 $rows] {
    set key [list $kind [lindex $row 0]]
    set line [format "%-22s %8.1f %8d %10.1f" [lindex $row 0] [lindex $row 1] \
      [expr {[dict exists $::failing $key] ? [dict get $::failing $key] : 0}] \
      [expr {[dict exists $::tns $key] ? [dict get $::tns $key] : 0.0}]]
    set running 0
    for {set bin 0} {$bin < [llength $::bins]} {incr bin} {
      if {[dict exists $::counts [list {*}$key $bin]]} {
        incr running [dict get $::counts [list {*}$key $bin]]
      }
      append line [format " %7d" $running]
    }
    say $line
  }
  say ""
}
say "Setup endpoints under $limit ps: [llength $ends]. Each column counts those below the slack that heads it."
say ""
write_table group
write_table unit

# Trace the worst file read, from the address registers to the cull operands
set operands [get_pins -quiet {u_cull.operand*/D}]
if {[llength $operands] == 0} {
  error "no cull operand registers found"
}
set reads [find_timing_paths -path_delay max -to $operands -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
say "File read, from the address registers to the [llength $operands] cull operand registers"
say [format "%7s %3s %7s %s" slack "in" "wire um" "start -> end"]
foreach path_end [lrange $reads 0 4] {
  say [path_summary $path_end]
}
set missed [llength [lmap path_end $reads {expr {[get_property $path_end slack] < 0 ? 1 : [continue]}}]]
say "operand registers with negative slack: $missed of [llength $reads] timed"
say ""

# List the worst paths of each group
say "Worst five paths of each group"
say [format "%-9s %7s %3s %7s %s" group slack "in" "wire um" "start -> end"]
set listed {}
foreach path_end $ends {
  set group [group_of $path_end]
  if {[dict exists $listed $group] && [dict get $listed $group] >= 5} {
    continue
  }
  dict incr listed $group
  say [format "%-9s %s" $group [path_summary $path_end]]
}
say ""

# Show the cells of the worst path and of the worst file read
close $report
report_checks -path_delay max -fields {input_pins slew cap fanout} -digits 1 >> $out
report_checks -path_delay max -to $operands -fields {input_pins slew cap fanout} -digits 1 >> $out
