# Insertion delay and skew of the clock trees

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(CLOCK_STAGE)
set timing_corners [list $::env(CLOCK_CORNER)]
read_db $results/$stage.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}

# Collect the registers that a port reaches or is reached from
# Clocks and scan_en, which case analysis holds, are left out.
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk aclk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}

# Take the nominal arrival as the middle of the early and late arrivals
# Both carry the 5% derates of the constraints, which cancel in the middle.
proc nominal_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set report [open $reports/clock_$stage.$::env(CLOCK_CORNER).rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "clock arrival at the register clock pins, $stage, corner $::env(CLOCK_CORNER), in ps"
note [format "%-6s %7s %7s %7s %7s %7s %9s %9s %9s" clock pins mean min max skew "port min" "port max" "slew max"]

foreach clock {clk aclk} {
  set arrivals {}
  set port_arrivals {}
  set slew 0.0
  set sram_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set arrival [nominal_arrival $pin]
    if {[string match fakeram* $cell]} {
      lappend sram_arrivals [list [get_full_name $inst] $arrival]
      continue
    }
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[dict exists $port_registers [get_full_name $inst]]} {
      lappend port_arrivals $arrival
    }
  }
  lassign [spread $arrivals] mean low high
  lassign [spread $port_arrivals] port_mean port_low port_high
  note [format "%-6s %7d %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] \
    $mean $low $high [expr {$high - $low}] [expr {$port_low - $mean}] [expr {$port_high - $mean}] $slew]
  note [format "%-6s %d port registers, farthest %.1f ps from the mean" $clock [llength $port_arrivals] \
    [expr {max($mean - $port_low, $port_high - $mean)}]]
  foreach sram $sram_arrivals {
    lassign $sram name arrival
    note [format "%-6s SRAM %s at %.1f, %+.1f from the mean" $clock $name $arrival [expr {$arrival - $mean}]]
  }
}
close $report
