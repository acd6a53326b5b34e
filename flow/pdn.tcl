# Taps and power grid of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place taps and end caps in every row
# In a checkerboard of 25 um every cell is within 13 um of a tap along each of
# its wells, well inside the 30 um that the kit allows.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# Check that every row, the short ones beside the SRAMs too, has a tap
# The end caps are taps as well, so each row piece that tapcell keeps starts
# and ends with one. A row with no tap, or a site over 30 um from one, stops
# the flow.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps_by_row [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] == 0} {
    error "row [$row getName] has no tap"
  }
  set distance [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set distance [expr {max($distance, ($b - $a) / 2)}]
  }
  set worst [expr {max($worst, $distance)}]
}
puts [format "rows %d, farthest site from a tap in its row %.1f um" [llength [$block getRows]] [expr {$worst / double($dbu)}]]
if {$worst > 30 * $dbu} {
  error "a site lies over 30 um from a tap"
}

# Connect the supply pins of every cell and SRAM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid from M1 and M2 rails up to M9, with the block pins on M9
# A strap of each net every 10.8 um on M5 holds the drop along the rails under
# 1 mV up to 1.4 uA per um of rail, some 140 mA over the block. The straps
# alternate in direction from M5 up, so that each via joins two straps that
# cross. A stack from M5 straight to M8 would leave M6 pads as tall as the M8
# strap is wide, over the deck's 0.64 um limit for M6. M8 and M9 carry power
# only, in 1.6 um straps every 21.6 um. Vias above M6 use the cut pitches that
# the kit's spacing rules need: 0.078 um for V6 and V7, 0.114 um for V8.
# GRID_PITCH sets the M5 and M6 pitch, and the layers above take twice it. The
# compact derivative draws every strap at 0.8 of the released pitch, for its
# quarter more power in each square micron.
set pitch [expr {[info exists ::env(GRID_PITCH)] && $::env(GRID_PITCH) ne "" ? $::env(GRID_PITCH) : 10.8}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.288 -pitch $pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.384 -pitch $pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {2 * $pitch}] -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {2 * $pitch}] -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {2 * $pitch}] -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each SRAM's M4 supply stripes with M5 straps of its own grid
# The core's M5 straps stop short of each SRAM, so these cross all its stripes
# and meet the core's M6 straps, which pass over it. The grid's halo is half
# the row halo, so the rails beside an SRAM still meet the core's M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo 0.54 -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Feed each rail end beside an SRAM from its own strap where the grid reaches it from one side only
# The grid's M5 straps stop short of the SRAMs, so a rail end beside one can
# lie up to 7.5 um from its nearest feed. Release 1.1 added these straps to
# the routed layout by ECO, and the 1.2 GHz grade draws them here.
if {$::env(SRAM_STRAPS)} {
  set tech [ord::get_db_tech]
  set report [open $reports/sram_straps.rpt w]
  proc say {line} {
    puts $::report $line
    puts "pdn: $line"
  }
  proc step_done {name} {
    puts "pdn: $name done"
  }
  proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
  }
  set shapes_path $reports/sram_straps_shapes.tsv
  set shapes_source flow/pdn.tcl
  set strap_work "the straps"
  source [file dirname [info script]]/sram_straps.tcl
  close $report
}

# Check that each supply net is one connected grid
check_power_grid -net VDD -floorplanning -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/pdn_vss.rpt

write_db $results/pdn.odb
write_def $results/pdn.def
