# Global placement of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/scan_insert.odb
source [file dirname [info script]]/settings.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Work out the cell density in the free core area
# The free area is the core less the SRAMs with their row halos. The target
# lets cells gather up to 20 points over their mean density, which keeps each
# unit together and still leaves room for the clock tree and repair.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [expr {1.08 * $dbu}]
    set sram_area [expr {$sram_area + ([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo) / double($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core getDX] * [$core getDY] / double($dbu * $dbu)}]
set mean_density [expr {$cell_area / ($core_area - $sram_area)}]
set density [format %.2f [expr {$mean_density + 0.20}]]
puts [format "cells %.1f um2 in %.1f um2 of free core, mean density %.3f, target %s" \
  $cell_area [expr {$core_area - $sram_area}] $mean_density $density]

# Place for timing at the slow corner
global_placement -timing_driven -density $density

# Stop on an endpoint that no constraint times
# Scan inputs are left out, because the chains are stitched only after this
# stage.
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set untimed {}
set file [open $reports/unconstrained.rpt]
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {[string match "  *" $line] && ![string match */SI $pin]} {
    lappend untimed $pin
  }
}
close $file
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
check_supply_pins

set report [open $reports/place.rpt w]
puts $report [format "mean density %.3f, target density %s" $mean_density $density]
close $report

write_db $results/place.odb
write_def $results/place.def
