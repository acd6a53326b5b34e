# Hold buffers of vpc_top by class

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(HOLD_STAGE)
read_db $results/$stage.odb

# Load TT alone, for leakage
set timing_corners {TT}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $results/$stage.spef

# Sort each hold buffer by the ends of the paths through it
# A buffer whose paths start or end at a port is a port buffer, one that
# reaches an SRAM pin an SRAM input, one that reaches only scan inputs a scan
# link, and any other a functional buffer. A buffer on a net that feeds both
# a scan input and a functional input counts as a scan link.
set classes {port sram scan functional}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set members($class) {}
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffers [get_cells -quiet {hold* eco_hold*}]
foreach cell $buffers {
  set name [get_full_name $cell]
  set ends [get_fanout -from [get_pins $name/Y] -flat -endpoints_only]
  set starts [get_fanin -to [get_pins $name/A] -flat -startpoints_only]
  set class functional
  set scan 0
  foreach pin [concat $starts $ends] {
    if {[get_property $pin is_port]} {
      set class port
      break
    }
    if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      set class sram
    }
  }
  if {$class eq "functional"} {
    foreach pin $ends {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        set class scan
      }
    }
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend members($class) $cell
}

# Write the count, area and leakage of each class
set report [open $reports/hold_buffers.rpt w]
puts $report "hold buffers of $stage.odb by class, leakage at TT"
puts $report [format "%-12s %7s %10s %12s" class cells "area um2" "leakage uW"]
set total_cells 0
set total_area 0.0
set total_leakage 0.0
foreach class $classes {
  set leakage 0.0
  foreach cell $members($class) {
    set leakage [expr {$leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
  }
  puts $report [format "%-12s %7d %10.1f %12.3f" $class $count($class) $area($class) [expr {$leakage * 1e6}]]
  incr total_cells $count($class)
  set total_area [expr {$total_area + $area($class)}]
  set total_leakage [expr {$total_leakage + $leakage}]
}
puts $report [format "%-12s %7d %10.1f %12.3f" total $total_cells $total_area [expr {$total_leakage * 1e6}]]
close $report
puts [exec cat $reports/hold_buffers.rpt]
