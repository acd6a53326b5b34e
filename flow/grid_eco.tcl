# Power-grid ECO beside the SRAMs

set start $::env(GRID_START)
set start_spef $::env(GRID_START_SPEF)
set results $::env(GRID_DIR)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
file delete {*}[lmap suffix {odb def spef} {string cat $results/grid_eco. $suffix}] $reports/grid_eco.rpt $reports/grid_eco_shapes.tsv

# Print the time of each step as it ends
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "grid_eco: %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Write lines to the report as well as to the log
set report [open $reports/grid_eco.rpt w]
proc say {line} {
  puts $::report $line
  puts "grid_eco: $line"
}

read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
step_done "reading the released layout"

# Draw the straps beside the SRAMs
set shapes_path $reports/grid_eco_shapes.tsv
set shapes_source flow/grid_eco.tcl
set strap_work "the ECO"
source [file dirname [info script]]/sram_straps.tcl
step_done "drawing the straps"

# Check that each supply net is still one connected grid
check_power_grid -net VDD -error_file $reports/grid_eco_vdd.rpt
check_power_grid -net VSS -error_file $reports/grid_eco_vss.rpt
step_done "checking the grid"

# Time the released layout on its own extraction
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $start_spef
step_done "reading the constraints and the released parasitics"

# Name a timing scene by its mode and corner, such as "shift ff"
proc scene_label {scene} {
  return "[sta::scene_mode_name $scene] [lindex [split [get_name $scene] _] end]"
}

# Worst slack of each path group in one scene, for setup or hold
proc group_slacks {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end -digits 3 -no_line_splits]
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ group (.+)$} $line -> next]} {
      set group $next
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set slacks $group $slack
      set group ""
    }
  }
  if {[dict size $slacks] == 0} {
    error "no $side slack read for [scene_label $scene]"
  }
  return $slacks
}
proc all_group_slacks {} {
  set table {}
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      dict for {group slack} [group_slacks $scene $side] {
        dict set table [list [scene_label $scene] $check $group] $slack
      }
    }
  }
  return $table
}

# Worst setup and hold slack through the driver of a net, over every scene
proc net_slacks {net} {
  set pins [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] : [continue]}
  }]
  set pins [concat $pins [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]]
  set setup ""
  set hold ""
  foreach name $pins {
    set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $pin] != 1} {
      error "no single pin named $name"
    }
    foreach {property slack} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {$value eq "" || abs($value) > 1e20} {
        continue
      }
      if {[set $slack] eq "" || $value < [set $slack]} {
        set $slack $value
      }
    }
  }
  return [list $setup $hold]
}

# Group the paths from the inputs and to the outputs apart in each mode, since the clock groups hide them
foreach mode {shift func} {
  set_mode $mode
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
}
set slacks_before [all_group_slacks]
step_done "timing the released layout"

# Find the signal nets whose wires the new shapes block
# A wire or via of a net on the same layer within one track pitch of a new
# shape counts as blocked. The new shapes lie in a few narrow columns, so
# each wire is first held to the columns' x ranges.
set pitch {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set pitch [$layer getName] [$layer getPitch]
  } elseif {[$layer getType] eq "CUT" && [dict exists $pitch [[$layer getLowerLayer] getName]]} {
    dict set pitch [$layer getName] [dict get $pitch [[$layer getLowerLayer] getName]]
  }
}
set columns {}
foreach strap $straps {
  lassign [lindex $strap 3] x0 y0 x1 y1
  lappend columns [list [expr {$x0 - 400}] [expr {$x1 + 400}]]
}
proc in_columns {x0 x1} {
  foreach column $::columns {
    if {$x1 >= [lindex $column 0] && $x0 <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}
set blocked_layers {}
foreach item $new_boxes {
  lassign $item layer x0 y0 x1 y1
  set bloat [dict get $pitch $layer]
  dict lappend blocked_layers $layer [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
}
proc blocks {layer x0 y0 x1 y1} {
  if {![dict exists $::blocked_layers $layer]} {
    return 0
  }
  foreach box [dict get $::blocked_layers $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
      return 1
    }
  }
  return 0
}
set blocked {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![in_columns [$shape xMin] [$shape xMax]]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set hit 0
      foreach layer [list [$via getBottomLayer] [[$via getBottomLayer] getUpperLayer] [$via getTopLayer]] {
        if {[blocks [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
          break
        }
      }
    } else {
      set hit [blocks [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {$hit} {
      lappend blocked $net
      break
    }
  }
}
say [format "%d signal nets have wires within a track of the new shapes" [llength $blocked]]
set net_before {}
foreach net $blocked {
  dict set net_before [$net getName] [net_slacks $net]
}
step_done "finding the blocked nets"

# Route the blocked nets again
# The router can stop with DRT-1231, a pin without access, on a net that the
# ECO did not touch. Every signal wire is then destroyed and routed again on
# the global routes.
if {![info exists ::env(ECO_REPAIR_HOOK)] || ![file exists $::env(ECO_REPAIR_HOOK)]} {
  error "no hook in ECO_REPAIR_HOOK with the router's violation count"
}
source $::env(ECO_REPAIR_HOOK)
global_route -start_incremental
foreach net $blocked {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/grid_eco_drc.rpt -verbose 1} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  puts "grid_eco: the router stopped with DRT-1231, routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/grid_eco_drc.rpt -verbose 1
}
set violations [eco_router_violations]
set antennas [check_antennas -report_file $reports/grid_eco_antenna.rpt]
step_done "routing the blocked nets"

# Time the changed layout on a new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/grid_eco.spef
read_spef $results/grid_eco.spef
set slacks_after [all_group_slacks]
step_done "extraction and timing of the changed layout"

# Report the worst slack of each path group before and after
say "Worst slack of each path group (ps), released layout and after the ECO, each on the flow's own extraction"
say [format "%-10s %-6s %-28s %10s %10s %8s" scene check group before after change]
set misses {}
dict for {key before} $slacks_before {
  lassign $key scene check group
  set after [expr {[dict exists $slacks_after $key] ? [dict get $slacks_after $key] : ""}]
  if {$after eq ""} {
    error "no slack after the ECO for $check of $group in $scene"
  }
  set before_ps [expr {double($before)}]
  set after_ps [expr {double($after)}]
  say [format "%-10s %-6s %-28s %10.1f %10.1f %8.1f" $scene $check $group $before_ps $after_ps [expr {$after_ps - $before_ps}]]
  if {$after < 0} {
    lappend misses [format "%s %s of %s at %.1f ps" $scene $check $group $after_ps]
  }
}
say ""

# Report the slack change of every rerouted net
say "Rerouted nets: worst slack through each net's driver over all scenes (ps)"
say [format "%-60s %9s %9s %9s %9s" net "setup" "after" "hold" "after"]
set worst_change {}
foreach net $blocked {
  set name [$net getName]
  lassign [dict get $net_before $name] setup_before hold_before
  lassign [net_slacks $net] setup_after hold_after
  set text {}
  foreach value [list $setup_before $setup_after $hold_before $hold_after] {
    lappend text [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  say [format "%-60s %9s %9s %9s %9s" $name {*}$text]
  foreach {old new check} [list $setup_before $setup_after setup $hold_before $hold_after hold] {
    if {$old ne "" && $new ne ""} {
      set change [expr {$new - $old}]
      if {![dict exists $worst_change $check] || $change < [dict get $worst_change $check]} {
        dict set worst_change $check $change
      }
    }
  }
}
dict for {check change} $worst_change {
  say [format "largest loss of %s slack on a rerouted net: %.1f ps" $check [expr {-$change}]]
}
say [format "router violations %d, antenna violations %d" $violations $antennas]
say ""

# Stop where timing misses or the routing is not clean
# The ECO changes metal only, so a miss here is reported, not repaired.
if {[llength $misses] > 0 || $violations > 0 || $antennas > 0} {
  foreach miss $misses {
    say "miss: $miss"
    report_checks -path_delay [expr {[string match *setup* $miss] ? "max" : "min"}] -group_path_count 5 -format full_clock_expanded >> $reports/grid_eco.rpt
  }
  close $report
  file delete $results/grid_eco.spef
  error "the ECO stopped: [llength $misses] path groups miss, $violations router and $antennas antenna violations, see $reports/grid_eco.rpt"
}

write_db $results/grid_eco.odb
write_def $results/grid_eco.def
say "ECO of vpc_top: [llength $straps] straps, $stacks stacks, [llength $blocked] nets routed again, no cell added, removed, resized or moved"
close $report
step_done "writing the changed layout"
