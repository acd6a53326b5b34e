# Routing of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
read_db $results/cts.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints

# Append the worst slack, the TNS and the ten worst ends of setup and hold to a file
proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title"
  close $report
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
}

# Collect the pass-through nets, from the first stage's registers through
# the repair buffers to the second stage
set block [ord::get_db_block]
set pass_nets {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_pt.u_stage0.*} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $pass_nets $net]} {
    continue
  }
  dict set pass_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Keep the pass-through on M6 and M7
# Left to the global router, about a quarter of these wires ran on M4 and M5
# over the file region and the multipliers, mostly in pieces under 60 um,
# where the file's read data need the tracks. OpenROAD has no command for a
# layer range of single nets, so the router's own is set by the tools' hook
# in NET_LAYERS_HOOK, which reads the net names and the range.
set ::net_layers_nets [lmap net [dict keys $pass_nets] {$net getName}]
set ::net_layers_range M6-M7
if {![info exists ::env(NET_LAYERS_HOOK)] || ![file exists $::env(NET_LAYERS_HOOK)]} {
  error "no hook in NET_LAYERS_HOOK to keep the pass-through on M6 and M7"
}
source $::env(NET_LAYERS_HOOK)
puts "pass-through nets kept on $::net_layers_range: [llength $::net_layers_nets]"

# Route globally on M2 to M7, stopping on any overflow
utl::teeFileBegin $reports/global_route.rpt
global_route -verbose -congestion_report_file $reports/congestion_places.rpt
utl::teeFileEnd

# Repair setup and hold on the global routes, then route the changed nets again
# Hold is repaired only where it misses, with a margin just under 0 as after
# the tree, because the ECO stage repairs it again on the extracted routes.
set timing $reports/route_timing.rpt
file delete $timing
estimate_parasitics -global_routing
report_slack $timing "global route, before repair"
global_route -start_incremental
repair_timing -setup
with_hold_cells {repair_timing -hold -hold_margin -0.5}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack $timing "global route, after repair"
write_db $results/global_route.odb

# Stop before detailed routing where setup is far from met
# Detailed routing takes most of the run, so a layout that misses by 30 ps or
# more on the global routes goes back to placement or to the RTL first.
set worst [sta::worst_slack -max]
if {$worst < -30} {
  error [format "setup misses by %.1f ps on the global routes, see %s" [expr {-$worst}] $timing]
}

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -verbose 1

# Check the antenna rules
check_antennas -report_file $reports/antenna.rpt

# Count the placed cells, taps and SRAMs left out, and the signal wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core getDX] * [$core getDY] / double($dbu * $dbu)}]
set report [open $reports/route.rpt w]
puts $report [format "placed cells %d, utilization %.2f%%, signal wire %.0f um" \
  $cells [expr {100 * $area / $core_area}] [expr {$wire / double($dbu)}]]
close $report

# Fill the rows and join the fill to the supplies
# Each gap takes the fill of its neighbours' threshold, so every flavour that
# the build uses is offered. Decap cells are left out, because their first
# metal placed after routing can break spacing to the wires.
set fillers {}
foreach vt $::env(LAYOUT_VTS) {
  set flavor [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/check_placement_route.rpt
check_supply_pins

write_db $results/final.odb
write_def $results/final.def

# Time the extracted routes in both modes at both corners
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_slack $timing "extracted routes"
