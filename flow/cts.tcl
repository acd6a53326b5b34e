# Clock trees of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/detail_place.odb
source [file dirname [info script]]/corners.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a buffer on every data port
# Sign-off asks for one, and hold repair cannot pad a net that a port drives.
# The stream inputs need 40 to 50 ps of hold padding against the derated
# insertion of the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# Size the scan_en buffer tree with the port free, then hold it
# scan_en is constant in both modes, so repair sees no slew on its nets. With
# the tree left to it, timing repair shrank and moved one buffer 130 um from
# its 18 loads, which sign-off timed at 460 ps against the 320 ps limit.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design
read_constraints

# Hold the tree's buffers and nets out of later repair
set pending [list [[$block findBTerm scan_en] getNet]]
set held 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "scan_en buffers held: $held"

# Take the SRAM clock pins off their net before the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"

# Build the trees of clk and aclk from RVT buffers of one size
# BUFx16f with clusters of up to 50 registers in 50 um keeps the slew at the
# clock pins near 45 ps at SS and the insertion of clk near 310 ps once
# routed. BUFx12 and smaller clusters added a level and 30 to 60 ps.
set tree_buffer BUFx16f_ASAP7_75t_R
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_size 50 -sink_clustering_max_diameter 50

# Find the clock port behind a net, through the tree's buffers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# List the tree buffers that drive registers straight, with their clock and place
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && ![dict exists $leaves $driver]} {
      dict set leaves $driver [list [clock_root [$iterm getNet]] [lrange [$iterm getAvgXY] 1 2]]
    }
  }
}

# Give each SRAM a buffer of its own beside the leaf buffer nearest its clock pin
# The new buffer hangs on the same net as that leaf buffer and drives the wire
# to the SRAM itself, which keeps the tree's own nets as they were built. Hung
# straight on a leaf net, with its 25 fF pin and up to 50 um of wire, an SRAM
# came 50 to 80 ps after the mean. A buffer at the pin or halfway, or one fed
# from higher in the tree, came as late or made the registers late.
#
# Where SRAM_CLOCK_OFFSET gives an arrival against the registers' mean at SS
# instead, the buffer stands at the SRAM's clock pin and hangs on the input
# net of the leaf buffer or of one of its ancestors, whichever brings the
# SRAM nearest that offset on placement estimates. The wire then runs to the
# buffer's small input pin, not to the SRAM's 25 fF pin.
#
# With SRAM_CLOCK_BUFFER set to tap, the buffer stands beside the driver of
# the net that it hangs on and drives the wire to the SRAM itself. Taps one
# level above the leaves lie up to 90 um from their SRAMs, and in run n2 three
# such wires on one tree net slowed that net by 25 ps at SS and every
# register below it.
set tree_master [[ord::get_db] findMaster $tree_buffer]
set sram_offset [expr {[info exists ::env(SRAM_CLOCK_OFFSET)] ? $::env(SRAM_CLOCK_OFFSET) : ""}]
set sram_buffer_place [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] && $::env(SRAM_CLOCK_BUFFER) ne "" ? $::env(SRAM_CLOCK_BUFFER) : "pin"}]
if {$sram_buffer_place ni {pin tap}} {
  error "SRAM_CLOCK_BUFFER is pin or tap, not $sram_buffer_place"
}
if {$sram_offset ne ""} {
  estimate_parasitics -placement
  set arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    expr {[string match ICG* [get_property [get_property $pin instance] ref_name]] ? [continue] : [get_property $pin arrival_max_rise]}
  }]
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sram_target [expr {$register_mean + $sram_offset}]
  puts [format "SRAM clocks aim at %.1f ps, the registers' mean %.1f ps and %+.1f ps" $sram_target $register_mean $sram_offset]
}
set index 0
dict for {inst net} $sram_clocks {
  set clock [[lindex [$net getBTerms] 0] getName]
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set nearest ""
  set best 0
  dict for {leaf place} $leaves {
    lassign $place root location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$root eq $clock && ($nearest eq "" || $distance < $best)} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the $clock tree found for [$inst getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $tree_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  if {$sram_offset eq ""} {
    $buffer setLocation {*}[$nearest getLocation]
  } else {
    set box [$inst getBBox]
    $buffer setLocation [expr {[$box xMin] - round(3.0 * $dbu)}] $y
  }
  $buffer setPlacementStatus PLACED

  # Try the input nets of the leaf and of its ancestors, and keep the nearest
  if {$sram_offset ne ""} {
    set tap $nearest
    set chosen $parent
    set chosen_error ""
    set chosen_location [$buffer getLocation]
    while {$tap ne ""} {
      set tap_net [[$tap findITerm A] getNet]
      set driver ""
      foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$sram_buffer_place eq "tap" && $driver ne ""} {
        $buffer setLocation {*}[$driver getLocation]
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap_net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      puts [format "  %s on %s: %.1f ps, %+.1f ps from the mean" [$inst getName] [$tap_net getName] $arrival [expr {$arrival - $register_mean}]]
      if {$chosen_error eq "" || abs($arrival - $sram_target) < $chosen_error} {
        set chosen $tap_net
        set chosen_error [expr {abs($arrival - $sram_target)}]
        set chosen_location [$buffer getLocation]
      }
      set tap $driver
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    $buffer setLocation {*}$chosen_location
    set parent $chosen
  }
  puts [format "%s on %s beside %s, %.1f um away" [$inst getName] [$parent getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Report each SRAM's estimated arrival against the registers' mean at SS
if {$sram_offset ne ""} {
  estimate_parasitics -placement
  dict for {inst net} $sram_clocks {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "SRAM clock of %s at %.1f ps, %+.1f ps from the registers' mean" [$inst getName] $arrival [expr {$arrival - $register_mean}]]
  }
}

# Order the scan chains along the built trees
source [file dirname [info script]]/scan_order.tcl

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup, then hold, in both modes at both corners
# Hold repair also pads the SRAM inputs, whose views ask 50 ps of hold. At a
# margin of 0 the router pads paths that meet hold narrowly too, which in run
# h1 left the worst hold at +8 ps and most padded paths with 20 to 40 ps in
# hand. A margin just under 0 pads only paths that miss. Global routing
# repairs again, and the ECO stage mends what the extracted routes miss.
repair_timing -setup
with_hold_cells {repair_timing -hold -hold_margin -0.5}

# Legalize and check
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_cts.rpt
global_connect
check_supply_pins

write_db $results/cts.odb
write_def $results/cts.def
