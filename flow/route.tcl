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

# Route globally on M2 to M7, stopping on any overflow
utl::teeFileBegin $reports/global_route.rpt
global_route -verbose -congestion_report_file $reports/congestion_places.rpt
utl::teeFileEnd

# Repair setup and hold on the global routes, then route the changed nets again
# The hold margin covers the step from these estimates to extracted routes.
set timing $reports/route_timing.rpt
file delete $timing
estimate_parasitics -global_routing
report_slack $timing "global route, before repair"
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 12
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
# Each gap takes the fill of its neighbours' threshold, so both flavours are
# offered. Decap cells are left out, because their first metal placed after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
