# Timing and routing settings shared by the placement stages

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner: the cells of each Vt that the build uses, then the SRAMs
foreach vt $::env(LAYOUT_VTS) {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Keep repair to cells that the kit routes well and that have scan twins
# The fractional drives crowd the pins, DFFHQx4 has no scan twin, and new
# clock gates or latches would change the test logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Estimate wires with the kit's layer values
source $platform/setRC.tcl

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to power
set_routing_layers -signal M2-M7 -clock M4-M7

# Stop on any cell whose supply pins are open
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has its supply pin [[$iterm getMTerm] getName] open"
      }
    }
  }
}

# Read the constraints, and stop on any object that they name and the netlist lacks
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*WARNING.* not found.*$} $messages]
  if {[llength $missing] > 0} {
    error "the constraints name objects that the netlist lacks: [lindex $missing 0]"
  }
}

# Move each repeater between the pass-through stages into the row of its bit
# A repeater keeps the place along the bit that placement or repair gave it,
# moved clear of the file fence and of the SRAMs with their halos, and
# returns the count.
proc line_up_repeaters {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getBBox] dy]
  set site_width [[$first_row getSite] getWidth]

  # List the file fence and the SRAMs with their halos
  set covers {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set box [lindex [$region getBoundaries] 0]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [expr {round(1.08 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }

  # Walk each bit from its first-stage register to the second stage
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {u_pt.u_stage0.*} [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set row_y [lindex [$inst getLocation] 1]

    # Take the nearest row for a register that placement left between rows
    set row_y [expr {[$core yMin] + round(double($row_y - [$core yMin]) / $row_height) * $row_height}]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    while {$net ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [$cell getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
          continue
        }
        set width [[$cell getMaster] getWidth]
        set x [lindex [$cell getLocation] 0]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]

        # Step past every cover that the cell would overlap, to the nearer side
        set stepped 1
        set steps 0
        while {$stepped && [incr steps] < 10} {
          set stepped 0
          foreach cover $covers {
            lassign $cover x0 y0 x1 y1
            if {$y0 < $row_y + $row_height && $y1 > $row_y && $x < $x1 && $x + $width > $x0} {
              if {$x + $width - $x0 <= $x1 - $x && $x0 - $width > [$core xMin]} {
                set x [expr {$x0 - $width}]
              } else {
                set x $x1
              }
              set stepped 1
            }
          }
        }
        $cell setOrient [dict get $orients $row_y]
        $cell setLocation $x $row_y
        incr moved
        if {[[$cell findITerm Y] getNet] ne "NULL"} {
          set next [[$cell findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return $moved
}
