# Damaged copy of the routed layout

set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
read_db $results/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $results/final.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Print the worst slack and the TNS of each mode and corner
proc report_scenes {title} {
  puts "damage: $title"
  foreach scene [sta::scenes] {
    puts [format "damage:   %-9s setup %7.1f ps, TNS %8.1f ps, hold %6.1f ps, TNS %7.1f ps" [get_name $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_scenes "the routed layout as read"

# List the cells of a path, from start to end
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $point pin] instance]]]
    if {$inst ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Take a buffer out, moving its loads to its input net
proc remove_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  dict set ::touched $input 1
  dict unset ::touched $output
  puts "damage: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set touched {}
remove_fillers
global_route -start_incremental

# Slow the three worst setup paths of clk at SS
# Their LVT logic cells become RVT, which keeps each cell's footprint and
# wires.
set vt_swaps 0
set paths [find_timing_paths -scenes ss -path_delay max -path_group clk -group_path_count 3 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  foreach inst [path_cells $path] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ICG)} $name] && [string match *_ASAP7_75t_L $name]} {
      $inst swapMaster [$db findMaster [string range $name 0 end-1]R]
      incr vt_swaps
    }
  }
}
puts "damage: $vt_swaps cells made RVT on [llength $paths] setup paths"

# Take hold buffers off the worst hold paths at FF that have them
# Two buffers at most go from a path, and ten in all. They are chosen before
# any is removed, because a removal deletes pins of the other paths.
set chosen {}
set paths [find_timing_paths -scenes ff -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set taken 0
  foreach inst [path_cells $path] {
    set name [$inst getName]
    if {[llength $chosen] < 10 && $taken < 2 && [string match hold* $name] && $name ni $chosen} {
      lappend chosen $name
      incr taken
    }
  }
}
set removed 0
foreach name $chosen {
  incr removed [remove_buffer [$block findInst $name]]
}
puts "damage: $removed hold buffers removed"

# Route the touched nets again
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set fillers {}
foreach vt $::env(LAYOUT_VTS) {
  set flavor [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# Write the damaged layout in place of the copy
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_scenes "the damaged layout, extracted"
write_db $results/final.odb
write_def $results/final.def
