# Clock arrival and slack on both sides of each SRAM

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(SRAM_STAGE)
set sram_corner $::env(SRAM_CORNER)
set timing_corners [list $sram_corner]
read_db $results/$stage.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}

# Take the nominal arrival as the middle of the early and late arrivals
proc nominal_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Mean arrival of clk at the registers
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
    lappend arrivals [nominal_arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Worst slack of the paths into a set of pins, or out of a clock pin
proc worst_slack {kind delay pins} {
  if {$kind eq "to"} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $reports/sram_timing.$stage.$sram_corner.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "SRAM clock arrival and worst slack, $stage, func mode at $sram_corner, in ps"
note [format "clk mean arrival at the registers %.1f" $mean]
note [format "%-32s %8s %7s | %-8s %8s %8s | %8s %8s" SRAM arrival offset inputs setup hold "read setup" "read hold"]
foreach inst [lsort [lmap cell [get_cells -hierarchical *] {expr {[string match fakeram* [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}}]] {
  set clock_pin [get_pins $inst/clk]
  set arrival [nominal_arrival $clock_pin]
  set read_setup [worst_slack from max $clock_pin]
  set read_hold [worst_slack from min $clock_pin]
  set first 1
  foreach group {addr_in wd_in we_in ce_in w_mask_in} {
    set pins [get_pins -quiet $inst/$group*]
    if {[llength $pins] == 0} {
      continue
    }
    set setup [worst_slack to max $pins]
    set hold [worst_slack to min $pins]
    if {$first} {
      note [format "%-32s %8.1f %+7.1f | %-8s %8s %8s | %8s %8s" $inst $arrival [expr {$arrival - $mean}] $group $setup $hold $read_setup $read_hold]
      set first 0
    } else {
      note [format "%-32s %8s %7s | %-8s %8s %8s |" "" "" "" $group $setup $hold]
    }
  }
}
close $report
