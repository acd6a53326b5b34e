# Delay cell trial layout

set platform $::env(PLATFORM_DIR)
set trial $::env(CELL_TRIAL_DIR)
set_thread_count $::env(NUM_CORES)

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_verilog $trial/cell_trial.v
link_design cell_trial
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Count the instances and area of each master
set masters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size a square core at the trial utilization
# The die keeps the block's margin of four rows, and grows where the ports
# would take over half of the M4 and M5 tracks along its edges.
set utilization [expr {$::env(CELL_TRIAL_UTILIZATION) / 100.0}]
set side [expr {sqrt($cell_area / $utilization)}]
set core_width [snap_up $side 0.216]
set core_height [snap_up $side 0.27]
set ports [llength [$block getBTerms]]
set margin [expr {max(1.08, [snap_up [expr {($ports * 0.048 - $core_width) / 2}] 1.08])}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "cell_trial: cells %.1f um2, core %.3f x %.3f um (%.1f%% full), die %.3f x %.3f um, %d ports" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}] \
  $die_width $die_height $ports]

# Place taps and end caps as the block does
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Draw the block's rails and straps up to M7, which the router must work around
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.384 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 8.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
pdngen

# Place the pins on M4 and M5, as the block's edges mostly are
place_pins -hor_layers M4 -ver_layers M5

# Place the cells, up to 20 points over the mean density as the block does
set site_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set site_area [expr {$site_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set density [format %.2f [expr {min(0.99, $site_area / ($core_width * $core_height) + 0.20)}]]
puts "cell_trial: placing at target density $density"
global_placement -density $density
detailed_placement
check_placement -verbose

# Find the access points of every pin
set_routing_layers -signal M2-M7
utl::teeStringBegin
set access_failed [catch {pin_access} access_error]
set access_log [utl::teeStringEnd]
puts "cell_trial: pin access"
foreach line [split $access_log "\n"] {
  if {[string match {*#*} $line]} {
    puts "cell_trial:   [string trim $line]"
  }
}
if {$access_failed} {
  error "cell_trial: FAIL, pin access stopped: $access_error"
}
if {[regexp {#stdCellPinNoAp += ([0-9]+)} $access_log -> no_access] && $no_access > 0} {
  error "cell_trial: FAIL, $no_access cell pins have no access point"
}

# Route globally and in detail on M2 to M7
# An overfull global route goes on to detailed routing, so that its
# violations are counted by master below rather than ending the run here.
global_route -congestion_report_file $trial/congestion.rpt -allow_congestion
utl::teeStringBegin
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $trial/route_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]

# Check the routed layout once more, apart from the router's own count
drt::check_drc -output_file $trial/check_drc.rpt
write_db $trial/cell_trial.odb
write_def $trial/cell_trial.def

# Read the boxes of a violation report
proc read_violations {file} {
  set violations {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    regexp {violation type: (.*)$} $line -> type
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $layer $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $violations
}

# Count, for each master, the violations that touch one of its instances
proc violations_by_master {violations} {
  set counts {}
  set outside 0
  foreach violation $violations {
    lassign $violation type layer x0 y0 x1 y1
    set hit {}
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] <= $x1 * $::dbu && [$box xMax] >= $x0 * $::dbu &&
          [$box yMin] <= $y1 * $::dbu && [$box yMax] >= $y0 * $::dbu} {
        dict set hit [[$inst getMaster] getName] 1
      }
    }
    foreach master [dict keys $hit] {
      dict incr counts $master
    }
    if {[dict size $hit] == 0} {
      incr outside
    }
  }
  dict set counts "" $outside
  return $counts
}

# Count the violations of each iteration and those left at the end
set iterations {}
set final 0
foreach line [split $route_log "\n"] {
  regexp {Start ([0-9]+)[a-z]+ optimization iteration} $line -> iteration
  if {[regexp {Number of violations = ([0-9]+)} $line -> final] && [info exists iteration]} {
    lappend iterations "$iteration:$final"
    unset iteration
  }
}
set route_violations [read_violations $trial/route_drc.rpt]
set check_violations [read_violations $trial/check_drc.rpt]
set route_counts [violations_by_master $route_violations]
set check_counts [violations_by_master $check_violations]
puts "cell_trial: router violations by iteration: [join $iterations {, }]"
puts "cell_trial: violations left, router $final (report [llength $route_violations]), check [llength $check_violations]"

# Report each master: instances, access points per pin and violations
set placed {}
set access {}
set empty_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr placed $master
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set points [llength [$iterm getAccessPoints]]
    if {$points == 0} {
      incr empty_pins
      puts "cell_trial: no access point on [$inst getName]/$pin"
    }
    if {![dict exists $access $master $pin] || $points < [dict get $access $master $pin]} {
      dict set access $master $pin $points
    }
  }
}
puts [format "cell_trial: %-22s %9s  %-26s %s" master instances "fewest access points" "violations (router, check)"]
foreach master [lsort [dict keys $placed]] {
  set fewest -
  if {[dict exists $access $master]} {
    set fewest [join [lmap {pin points} [dict get $access $master] {set pin "$pin $points"}] ", "]
  }
  set here_route [expr {[dict exists $route_counts $master] ? [dict get $route_counts $master] : 0}]
  set here_check [expr {[dict exists $check_counts $master] ? [dict get $check_counts $master] : 0}]
  puts [format "cell_trial: %-22s %9d  %-26s %d, %d" $master [dict get $placed $master] \
    $fewest $here_route $here_check]
}
puts [format "cell_trial: %-22s %9s  %-26s %d, %d" "(no cell)" - - [dict get $route_counts ""] [dict get $check_counts ""]]

# Stop on a changed netlist, a pin without access or a violation left
foreach {master count} $masters {
  if {[dict get $placed $master] != $count} {
    error "cell_trial: FAIL, $master has [dict get $placed $master] instances after routing, not $count"
  }
}
if {$empty_pins > 0} {
  error "cell_trial: FAIL, $empty_pins pins have no access point"
}
if {$final > 0 || [llength $route_violations] > 0 || [llength $check_violations] > 0} {
  error "cell_trial: FAIL, violations remain after detailed routing: router $final, check [llength $check_violations]"
}
puts "cell_trial: PASS, every pin has access points and the route has no violation"
