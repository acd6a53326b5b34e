# Timing ECO of the routed layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
file delete $results/eco.odb $results/eco.def $results/eco.spef $reports/eco.rpt

# Print the time of each step as it ends
set step_start [clock milliseconds]
set step_times {}
proc step_done {name} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $name $seconds
  puts [format "eco: %s took %.1f s" $name $seconds]
  set ::step_start $now
}

read_db $results/final.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
step_done "reading the routed layout and the constraints"

# Load the repair and the violation count
# They use options of the router's own, which the tools' hook in
# ECO_REPAIR_HOOK holds.
if {![info exists ::env(ECO_REPAIR_HOOK)] || ![file exists $::env(ECO_REPAIR_HOOK)]} {
  error "no hook in ECO_REPAIR_HOOK with the repair commands of the ECO"
}
source $::env(ECO_REPAIR_HOOK)

# Margins of setup and hold
# A miss is counted against these and repaired to them. They are small,
# because this session reads setup 10 to 13 ps and hold about 2 ps below
# sign-off on extracted routes (runs r4 and r6), and the repair's estimates of
# the nets that it changes came within 0.4 ps of their extraction. A grade
# whose port inputs sign-off reads lower sets its own hold margin in
# ECO_HOLD_MARGIN.
set setup_margin 1.0
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 3.0}]

# Name a timing scene by its mode and corner, such as "shift ff"
proc scene_label {scene} {
  return "[sta::scene_mode_name $scene] [lindex [split [get_name $scene] _] end]"
}

# Extract the routed wires with the kit's rules and time them
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Collect the slack of each mode and corner, the router's and antenna
# violations and the placed cells
proc layout_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set label [scene_label $scene]
    dict set figures "setup slack, $label" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures "setup TNS, $label" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    dict set figures "hold slack, $label" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set figures "hold TNS, $label" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  }

  dict set figures "router violations" [eco_router_violations]
  dict set figures "antenna violations" [check_antennas]

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  dict set figures "placed cells" $cells
  return $figures
}

# Append the figures and the ten worst ends of each mode and corner to a file
proc report_scenes {file title} {
  set report [open $file a]
  puts $report "$title"
  foreach scene [sta::scenes] {
    puts $report [scene_label $scene]
    puts $report [format "worst slack max %.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "tns max %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $report [format "worst slack min %.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $report [format "tns min %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
  foreach scene [sta::scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end -digits 1 >> $file
  }
}

# List what misses its margin
proc misses {} {
  set failing {}
  foreach scene [sta::scenes] {
    set label [scene_label $scene]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $::setup_margin} {
      lappend failing [format "setup %.1f ps, %s" $setup $label]
    }
    if {$hold < $::hold_margin} {
      lappend failing [format "hold %.1f ps, %s" $hold $label]
    }
  }
  return $failing
}

# Write the table of figures before and after
proc write_table {file title before after} {
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-30s %10s %10s" figure before after]
  foreach name [dict keys $before] {
    set old [dict get $before $name]
    set new [dict get $after $name]
    if {[regexp {slack|TNS} $name]} {
      puts $report [format "%-30s %10.1f %10.1f" "$name (ps)" $old $new]
    } else {
      puts $report [format "%-30s %10d %10d" $name $old $new]
    }
  }
  puts $report ""
  foreach {step seconds} $::step_times {
    puts $report [format "%-50s %7.1f s" $step $seconds]
  }
  close $report
}

# Time the routed layout on its own extraction
set timing $reports/eco_timing.rpt
file delete $timing
extract $results/eco.spef
report_scenes $timing "routed layout, extracted"
set before [layout_figures]
set failing [misses]
step_done "extraction and timing of the routed layout"

# Keep the routed layout where nothing misses and no edits are given
# The outputs are copies of the route's, so that the later steps read the
# same files either way. Each copy is dated now, because file copy keeps the
# route's date and make would then run this stage every time.
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
if {[llength $failing] == 0 && $edits eq ""} {
  puts "eco: nothing to repair, setup and hold meet their margins in every mode and corner"
  foreach suffix {odb def spef} {
    file copy -force $results/final.$suffix $results/eco.$suffix
    file mtime $results/eco.$suffix [clock seconds]
  }
  step_done "copying the routed layout"
  write_table $reports/eco.rpt "ECO of vpc_top: nothing to repair, final layout kept" $before $before
  exit
}
foreach miss $failing {
  puts "eco: misses $miss"
}

remove_fillers
global_route -start_incremental

# Record each cell and the pins of each net
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Apply the hand edits, each file in turn
foreach edit $edits {
  puts "eco: applying the edits in $edit"
  source $edit
}

# Repair setup by sizing, then with buffers where sizing is not enough
if {[llength [lsearch -all -inline [misses] setup*]] > 0} {
  eco_size_setup $setup_margin
}
set setup_failing [lsearch -all -inline [misses] setup*]
if {[llength $setup_failing] > 0} {
  puts "eco: sizing left [join $setup_failing {; }], buffering too"
  eco_buffer_setup $setup_margin
}

# Repair hold
if {[llength [lsearch -all -inline [misses] hold*]] > 0} {
  with_hold_cells {eco_repair_hold $hold_margin}
}
report_scenes $timing "after repair, changed nets estimated"
step_done "repair"

# Place the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the new, resized, moved and removed cells
# A cell that changed only its threshold voltage keeps its pin shapes, so its
# nets keep their wires.
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
set changed_cells {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } else {
    lassign [dict get $cells $name] master location orient
    set same_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      if {$same_place && [pin_shapes [[ord::get_db] findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
        continue
      }
    } elseif {$same_place} {
      continue
    } else {
      incr moved
    }
  }
  dict set changed_cells $inst 1
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
step_done "legalizing the changed cells"

# Destroy the wires of each net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [$iterm getInst]]} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Route the changed nets
# The router can stop with DRT-1231, a pin without access, on a net that the
# ECO did not touch. Every signal wire is then destroyed and routed again on
# the global routes, which took 18 s on this layout.
global_route -end_incremental
if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  puts "eco: the router stopped with DRT-1231, routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antenna.rpt
step_done "routing the changed nets"

# Fill the rows again and join the new cells to the supplies
set fillers {}
foreach vt $::env(LAYOUT_VTS) {
  set flavor [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/check_placement_eco.rpt
check_supply_pins
step_done "fill"

# Time the changed layout on a new extraction
extract $results/eco.spef
report_scenes $timing "after the ECO, extracted"
set after [layout_figures]
step_done "extraction and timing of the changed layout"

# Stop where any figure got worse or any miss remains
# Slacks and TNS are compared at the report's resolution of 0.1 ps.
set worse {}
foreach name [dict keys $before] {
  set old [dict get $before $name]
  set new [dict get $after $name]
  if {$name eq "placed cells"} {
    continue
  }
  if {[string match *violations $name]} {
    if {$new > $old} {
      lappend worse "worse: $name from $old to $new"
    }
  } elseif {round(10 * $new) < round(10 * $old)} {
    lappend worse [format "worse: %s from %.1f to %.1f ps" $name $old $new]
  }
}
set faults [concat $worse [lmap miss [misses] {string cat "still misses: " $miss}]]
if {[llength $faults] > 0} {
  write_table $reports/eco.rpt "ECO of vpc_top: FAIL, eco.odb not written" $before $after
  set report [open $reports/eco.rpt a]
  puts $report [join $faults \n]
  close $report
  file delete $results/eco.spef
  error "the ECO stopped, [join $faults {; }], see $reports/eco.rpt"
}

write_db $results/eco.odb
write_def $results/eco.def
step_done "writing the changed layout"
write_table $reports/eco.rpt [format "ECO of vpc_top: repaired, %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
  $added $resized $moved $removed $rerouted] $before $after
