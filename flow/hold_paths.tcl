# Hold paths of the padded ends

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(HOLD_STAGE)
read_db $results/$stage.odb

# Load FF alone, the corner where hold binds
set timing_corners {FF}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}
set block [ord::get_db_block]

# Class of an end: SRAM input, port input or register
proc end_class {pin} {
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return sram
  }
  return register
}

# Collect each end that a hold buffer reaches
set buffers [get_cells -quiet {hold* eco_hold*}]
set buffer_count [llength $buffers]
set padded {}
set buffer_groups {}
foreach cell $buffers {
  foreach pin [get_fanout -from [get_pins [get_full_name $cell]/Y] -flat -endpoints_only] {
    if {![get_property $pin is_port]} {
      dict set padded [get_full_name $pin] 1
      if {[end_class $pin] eq "sram" && [regexp {^(.*)/([a-z_]+)(\[[0-9]+\])?$} [get_full_name $pin] whole inst pin_group]} {
        dict set buffer_groups [list $inst $pin_group] [get_full_name $cell] 1
      }
    }
  }
}
puts "hold paths: [llength $buffers] hold buffers reach [dict size $padded] ends"

# Trace the worst hold path into each padded end
# The unpadded arrival takes off the delay from the first hold buffer's
# input to the pin after the last one. The driver's load changes too when
# the buffers come out, which this leaves out.
set rows {}
dict for {name unused} $padded {
  set pin [get_pins $name]
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  set start_kind [expr {[get_property $start is_port] ? "port" : "register"}]
  set count 0
  set padding 0.0
  set entry ""
  foreach point $points {
    set point_pin [get_property $point pin]
    set owner [get_property $point_pin instance]
    set is_hold [expr {$owner ne "" && [regexp {^(eco_)?hold} [get_name $owner]]}]
    if {$entry ne "" && !$is_hold} {
      set padding [expr {$padding + [get_property $point arrival] - $entry}]
      set entry ""
    }
    if {$is_hold && [get_property $point_pin direction] eq "input"} {
      incr count
      if {$entry eq ""} {
        set entry [get_property $point arrival]
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set capture_inst [get_property $pin instance]
  set capture_clock_pin [lindex [get_pins -quiet -of_objects $capture_inst -filter "is_clock"] 0]
  if {$capture_clock_pin eq ""} {
    set capture_clock_pin [lindex [get_pins -quiet [get_full_name $capture_inst]/clk [get_full_name $capture_inst]/CLK] 0]
  }
  set capture [get_property $capture_clock_pin arrival_max_rise]
  lappend rows [list $name [end_class $pin] $start_kind [get_full_name $start] $launch $capture \
    [expr {$required - $capture}] $arrival [expr {$arrival - $padding}] $required $count $padding]
}

# Sort the rows by class, then by buffer count
set sram_rows [lsort -real -decreasing -index 10 [lsearch -all -inline -index 1 $rows sram]]
set port_rows [lsort -real -decreasing -index 10 [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $rows register] port]]
set other_rows [lsort -real -decreasing -index 10 [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $rows register] register]]

# Write a sample of each class: the most padded ends, then every n-th
proc sample {rows size} {
  if {[llength $rows] <= $size} {
    return $rows
  }
  set picked [lrange $rows 0 [expr {$size / 2 - 1}]]
  set step [expr {max(1, [llength $rows] / ($size / 2))}]
  for {set index [expr {$size / 2}]} {$index < [llength $rows] && [llength $picked] < $size} {incr index $step} {
    lappend picked [lindex $rows $index]
  }
  return $picked
}
set report [open $reports/hold_paths.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "worst hold path into each padded end of $stage.odb, func mode at FF, in ps"
note "launch: clock or port arrival at the start, capture: late clock arrival at the end's clock pin"
note "hold: required less capture, which is the pin's hold time and the 8 ps uncertainty less pessimism removal"
note "unpadded: arrival less the delay from the first hold buffer's input to the pin after the last"
note [format "ends: %d SRAM inputs, %d from ports, %d between registers" \
  [llength $sram_rows] [llength $port_rows] [llength $other_rows]]
note ""
note [format "%-18s %6s %13s %13s %15s" class ends "mean padding" "mean slack" "slack over 20"]
foreach {title class_rows} [list "SRAM inputs" $sram_rows "port inputs" $port_rows "between registers" $other_rows] {
  set padding_sum 0.0
  set slack_sum 0.0
  set over 0
  foreach row $class_rows {
    set slack [expr {[lindex $row 7] - [lindex $row 9]}]
    set padding_sum [expr {$padding_sum + [lindex $row 11]}]
    set slack_sum [expr {$slack_sum + $slack}]
    if {$slack > 20.0} {
      incr over
    }
  }
  set ends [expr {max(1, [llength $class_rows])}]
  note [format "%-18s %6d %13.1f %13.1f %15d" $title [llength $class_rows] [expr {$padding_sum / $ends}] [expr {$slack_sum / $ends}] $over]
}
foreach {title class_rows} [list "SRAM inputs" $sram_rows "port inputs" $port_rows "between registers" $other_rows] {
  note ""
  note "$title, the 10 most padded and every n-th of the rest"
  note [format "%-48s %8s %8s %7s %8s %9s %6s %6s %8s" end launch capture hold arrival unpadded slack buffers padding]
  foreach row [sample $class_rows 20] {
    lassign $row name class kind start launch capture hold arrival unpadded required count padding
    note [format "%-48s %8.1f %8.1f %7.1f %8.1f %9.1f %6.1f %6d %8.1f" $name $launch $capture $hold $arrival $unpadded \
      [expr {$arrival - $required}] $count $padding]
  }
}

# Count the padded ends and their buffers by SRAM and pin group
note ""
note "SRAM inputs by SRAM and pin group: padded ends, buffers on their worst paths, buffers that reach"
note "the group (a buffer shared by groups counts in each), mean unpadded slack"
note [format "%-34s %-8s %6s %8s %8s %9s" SRAM pins ends buffers reaching unpadded]
set groups {}
foreach row $sram_rows {
  lassign $row name class kind start launch capture hold arrival unpadded required count padding
  regexp {^(.*)/([a-z_]+)(\[[0-9]+\])?$} $name whole inst pin_group
  dict lappend groups [list $inst $pin_group] [list $count [expr {$unpadded - $required}]]
}
foreach key [lsort [dict keys $groups]] {
  set entries [dict get $groups $key]
  set buffers 0
  set total 0.0
  foreach entry $entries {
    incr buffers [lindex $entry 0]
    set total [expr {$total + [lindex $entry 1]}]
  }
  set reaching [expr {[dict exists $buffer_groups $key] ? [dict size [dict get $buffer_groups $key]] : 0}]
  note [format "%-34s %-8s %6d %8d %8d %9.1f" {*}$key [llength $entries] $buffers $reaching [expr {$total / [llength $entries]}]]
}
set reaching_any {}
dict for {key members} $buffer_groups {
  set reaching_any [dict merge $reaching_any $members]
}
note "hold buffers that reach any SRAM input: [dict size $reaching_any] of $buffer_count"
close $report
