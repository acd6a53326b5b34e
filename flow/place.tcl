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

# Find the port behind a net, through up to two buffers or inverters
proc port_behind {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return [lindex [$net getBTerms] 0]
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set port [port_behind [$output getNet] [expr {$depth - 1}]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

# Put each pass-through register in the row of its own pin
# Left to the placer, the registers in each column landed up to 88 um above
# or below their pins, so most bits turned north or south on M5 or M7 on
# their way across. In the row of its pins a bit runs straight along M6. The
# pins are 0.32 um apart and the rows 0.27 um, so no two registers share a
# row. The cells are held FIRM through global placement only, so that repair
# can still size them.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set core_bottom [$core yMin]
set held_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pt\.u_stage([01])\.} [$inst getName] -> stage] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {$stage == 0} {
    set port [port_behind [[$inst findITerm D] getNet] 0]
  } else {
    set port ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set port [port_behind [$iterm getNet] 2]
      }
    }
  }
  if {$port eq ""} {
    continue
  }
  set pin_box [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_y [expr {$core_bottom + (($pin_y - $core_bottom) / $row_height) * $row_height}]
  set column [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  if {$stage == 0} {
    set x [$column xMin]
  } else {
    set x [expr {[$column xMax] - [[$inst getMaster] getWidth]}]
  }
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend held_cells $inst
  if {$stage == 0} {
    continue
  }

  # Put the second stage's input inverter in the same row, west of its register
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set cell [$driver getInst]
    $cell setOrient [dict get $rows $row_y]
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $row_y
    $cell setPlacementStatus FIRM
    lappend held_cells $cell
  }
}
puts "pass-through cells held in the rows of their pins: [llength $held_cells]"

# Place for timing at the slow corner, then free the held cells for repair
global_placement -timing_driven -density $density
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# Bring the repeaters of each pass-through bit back into its row
# Timing-driven placement buffers these 207 um nets and then spreads the
# repeaters to the free rows by the north and south edges, so a bit ran up
# to 90 um north or south and back, through the file region and the
# multipliers.
puts "pass-through repeaters moved into the rows of their bits: [line_up_repeaters]"

# Move the compact derivative's AXI output registers to the rows of their pins
# Under the SRAMs the placer drew 35 of the 40 write address registers 60 to
# 80 um west of their pins, towards the crossing that feeds them, which added
# up to 148 ps of clock-to-output (run h4). Each register and the cells
# between it and its pin go to the row of the pin, west of the second
# pass-through column, and detailed placement makes room. A fence there instead changed the whole
# placement and cost about 45 ps of setup elsewhere (runs n2 and n3).
if {[info exists ::env(SRAM_ARRANGEMENT)] && $::env(SRAM_ARRANGEMENT) eq "index_column"} {
  set column [lindex [[$block findRegion passthrough_east] getBoundaries] 0]
  set east [expr {[$column xMin] - round(0.54 * $dbu)}]
  set next_x {}
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }

    # Walk back from the pin to the register, through buffers, inverters and
    # the gate that holds the pin at 0 in reset. At a gate, the register's own
    # net is taken: the one driven by a register outside the reset
    # synchronizers, or else the one with the fewest pins, since the other
    # input is a leaf of the reset tree.
    set chain {}
    set net [$bterm getNet]
    set register ""
    for {set step 0} {$step < 5} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set register $inst
        break
      }
      lappend chain $inst
      set next ""
      set fewest 0
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set input_net [$input getNet]
        set input_driver [$input_net getFirstOutput]
        if {$input_driver ne "NULL" && [regexp {^(SDF|DFF)} [[[$input_driver getInst] getMaster] getName]] &&
            ![string match *u_rst* [[$input_driver getInst] getName]]} {
          set next $input_net
          break
        }
        set pins [llength [$input_net getITerms]]
        if {$next eq "" || $pins < $fewest} {
          set next $input_net
          set fewest $pins
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {$register eq "" || [$register getPlacementStatus] ne "PLACED"} {
      continue
    }

    # Place the cells from the pin's end, then the register, from the column westwards
    set pin_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row_y [expr {$core_bottom + (($pin_y - $core_bottom) / $row_height) * $row_height}]
    set x [expr {[dict exists $next_x $row_y] ? [dict get $next_x $row_y] : $east}]
    foreach inst [concat $chain [list $register]] {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setOrient [dict get $rows $row_y]
      $inst setLocation $x $row_y
      incr moved
    }
    dict set next_x $row_y $x
  }
  puts "AXI output registers and the cells after them moved to the rows of their pins: $moved"
}

# Put the pass-through's first reset stage beside the block's own
# The two synchronizers of rst_n then sample one net a site apart, so that
# they take a reset at the same edge. The pass-through's second stage stays
# in the east column by pt_out_valid, whose gate it drives.
set first_stage ""
set pass_first_stage ""
foreach inst [$block getInsts] {
  if {[string match {u_rst_clk.u_sync.stage1*} [$inst getName]]} {
    set first_stage $inst
  } elseif {[string match {u_pt.u_reset.u_sync.stage1*} [$inst getName]]} {
    set pass_first_stage $inst
  }
}
if {$first_stage eq "" || $pass_first_stage eq ""} {
  error "the first stages of the compute reset synchronizers were not found"
}
lassign [$first_stage getLocation] x y
$pass_first_stage setOrient [$first_stage getOrient]
$pass_first_stage setLocation [expr {$x + [[$first_stage getMaster] getWidth]}] $y
puts [format "pass-through reset stage moved beside %s at %.3f %.3f" [$first_stage getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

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
