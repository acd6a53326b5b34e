# Supply straps beside the SRAMs

# Feeds each M2 rail end beside an SRAM that lies over 1 um from the grid's
# M5 straps with an M5 strap and a via stack of its own. The caller sets
# block, tech, dbu, reports, shapes_path, shapes_source and strap_work, and
# gives the procs say, step_done and um.

# Rules of the new straps
# A rail end counts as fed from one end where its nearest feed lies over
# 1 um in. Each new strap keeps the width of the core's M5 straps and at least
# their spacing of 0.288 um from every other supply shape on M5.
set fed_end [expr {round(1.0 * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
set strap_width [expr {round(0.12 * $dbu)}]
set strap_spacing [expr {round(0.288 * $dbu)}]
set first_offset [expr {round(0.1 * $dbu)}]
set offset_step [expr {round(0.036 * $dbu)}]
set rail_width [expr {round(0.018 * $dbu)}]

# Collect the M2 rails of a supply net, merged along each row edge
proc supply_rails {net} {
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getDY] > $::rail_width} {
        continue
      }
      dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  set rails {}
  dict for {y spans} $pieces {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    dict set rails $y $merged
  }
  return $rails
}

# Collect the places where a supply net's M5 straps reach its rails
# Each feed is a via from M2 to M3 at the foot of a stack up to M5.
proc rail_feeds {net} {
  set feeds {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} {
        continue
      }
      dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $feeds
}

# Find the rail ends that face an SRAM, and the length from each end to its nearest feed
# An end faces an SRAM side where it lies outside the SRAM within 2 um of
# that side. Rails run east to west, so in this floorplan only the west and
# east sides can have such ends, but all four are searched.
proc sram_rail_ends {} {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set ends {}
  foreach name {VDD VSS} {
    set net [$::block findNet $name]
    set feeds [rail_feeds $net]
    dict for {y spans} [supply_rails $net] {
      set xs [expr {[dict exists $feeds $y] ? [lsort -integer [dict get $feeds $y]] : {}}]
      foreach span $spans {
        lassign $span x0 x1
        set inside [lmap x $xs {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]
        foreach {end nearest} [list $x0 [lindex $inside 0] $x1 [lindex $inside end]] {
          foreach sram $srams {
            set box [$sram getBBox]
            set side ""
            if {$y >= [$box yMin] && $y <= [$box yMax]} {
              if {$end <= [$box xMin] && [$box xMin] - $end <= $::reach} {
                set side west
              } elseif {$end >= [$box xMax] && $end - [$box xMax] <= $::reach} {
                set side east
              }
            } elseif {$end >= [$box xMin] && $end <= [$box xMax]} {
              if {$y >= [$box yMax] && $y - [$box yMax] <= $::reach} {
                set side north
              } elseif {$y <= [$box yMin] && [$box yMin] - $y <= $::reach} {
                set side south
              }
            }
            if {$side eq ""} {
              continue
            }
            set length [expr {$nearest eq "" ? $x1 - $x0 : abs($nearest - $end)}]
            lappend ends [list [$sram getName] $side $name $y $end $length]
          }
        }
      }
    }
  }
  return $ends
}

# Report the rail ends by SRAM, side and net: rails, rows, and longest and shortest length to a feed
proc report_rail_ends {title ends} {
  say $title
  say [format "%-34s %-6s %-4s %6s %17s %8s %8s %8s" SRAM side net rails "rows (y, um)" end longest shortest]
  set groups {}
  foreach item $ends {
    lassign $item sram side net y end length
    dict lappend groups [list $sram $side $net] [list $y $end $length]
  }
  foreach sram $::srams {
    foreach side {west east north south} {
      set found 0
      foreach net {VDD VSS} {
        set key [list $sram $side $net]
        if {![dict exists $groups $key]} {
          continue
        }
        set found 1
        set items [dict get $groups $key]
        set ys [lsort -integer [lmap item $items {lindex $item 0}]]
        set lengths [lsort -integer [lmap item $items {lindex $item 2}]]
        set ends_x [lsort -unique -integer [lmap item $items {lindex $item 1}]]
        say [format "%-34s %-6s %-4s %6d %8s-%-8s %8s %8s %8s" $sram $side $net [llength $items] \
          [um [lindex $ys 0]] [um [lindex $ys end]] [join [lmap x $ends_x {um $x}] ,] [um [lindex $lengths end]] [um [lindex $lengths 0]]]
      }
      if {!$found} {
        say [format "%-34s %-6s no rail ends at this side" $sram $side]
      }
    }
  }
  say ""
}

# List the rail ends beside the SRAMs before the straps
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set ends_before [sram_rail_ends]
report_rail_ends "Rail ends beside the SRAMs, before $strap_work" $ends_before
step_done "finding the rail ends beside the SRAMs"

# Take a via stack of the core grid as the pattern of each new one
# The stack from an M2 rail to an M5 strap, and the via from an M5 strap to
# an M6 strap, are copied shape for shape, so that the new ones keep the cut
# pitch and enclosures of the core grid.
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc stack_pattern {net} {
  set vias {}
  set patches {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        lappend vias [list [$box getBlockVia] {*}[$box getViaXY] $cx $cy]
      } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M3"} {
        lappend patches [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cx $cy]
      }
    }
  }

  # Find the foot of one stack and the first via up to M6
  set foot ""
  set upper ""
  foreach item $vias {
    lassign $item via vx vy cx cy
    if {$foot eq "" && [via_layers $via] eq {M2 M3}} {
      set foot [list $cx $cy]
    }
    if {$upper eq "" && [via_layers $via] eq {M5 M6}} {
      set upper [list $via [expr {$vx - $cx}] [expr {$vy - $cy}]]
    }
  }
  if {$foot eq "" || $upper eq ""} {
    error "no via stack of the core grid on [$net getName] to copy"
  }
  lassign $foot fx fy

  # Copy every via and M3 patch centred on the foot
  set stack {}
  foreach item $vias {
    lassign $item via vx vy cx cy
    if {abs($cx - $fx) <= 1 && abs($cy - $fy) <= 1} {
      lappend stack [list via $via [expr {$vx - $fx}] [expr {$vy - $fy}]]
    }
  }
  foreach item $patches {
    lassign $item layer x0 y0 x1 y1 cx cy
    if {abs($cx - $fx) <= 1 && abs($cy - $fy) <= 1} {
      lappend stack [list box $layer [expr {$x0 - $fx}] [expr {$y0 - $fy}] [expr {$x1 - $fx}] [expr {$y1 - $fy}]]
    }
  }
  set names [lsort [lmap part $stack {
    expr {[lindex $part 0] eq "via" ? [join [via_layers [lindex $part 1]] -] : [[lindex $part 1] getName]}
  }]]
  if {$names ne {M2-M3 M3 M3-M4 M4-M5}} {
    error "the via stack of the core grid on [$net getName] holds $names, not one via a layer and an M3 patch"
  }
  return [list $stack $upper]
}

# Collect the M5 supply shapes, the M6 straps of each net, and the M5 boxes of every via
set m5_shapes {}
set m6_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && "M5" in [via_layers $via]} {
          lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M6" && [$box getDX] > [$box getDY]} {
        dict lappend m6_straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Distance between two boxes, 0 where they touch or overlap
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Plan one strap for each SRAM side and net whose rail ends lie over 1 um from a feed
# The strap runs over the rail ends, from the lowest rail to the highest,
# and is widened in y over each M6 strap of its net that it crosses, so that
# the via to M6 sits inside it. Its position steps inward from 0.1 um until it
# keeps the spacing from every supply shape on M5.
set groups {}
foreach item $ends_before {
  lassign $item sram side net y end length
  if {$length > $fed_end} {
    dict lappend groups [list $sram $side $net] [list $y $end]
  }
}
set straps {}
dict for {key items} $groups {
  lassign $key sram side net
  if {$side ni {west east}} {
    error "rail ends of $net face the $side side of $sram, which the straps do not handle"
  }
  set ys [lsort -integer [lmap item $items {lindex $item 0}]]
  set ends_x [lsort -unique -integer [lmap item $items {lindex $item 1}]]
  if {[llength $ends_x] != 1} {
    error "rail ends of $net on the $side side of $sram do not line up: [join [lmap x $ends_x {um $x}] {, }]"
  }
  set end [lindex $ends_x 0]
  set y0 [expr {[lindex $ys 0] - $strap_width / 2}]
  set y1 [expr {[lindex $ys end] + $strap_width / 2}]
  set crossings {}
  foreach m6 [dict get $m6_straps $net] {
    lassign $m6 mx0 my0 mx1 my1
    if {$my1 >= $y0 && $my0 <= $y1} {
      set y0 [expr {min($y0, $my0)}]
      set y1 [expr {max($y1, $my1)}]
      lappend crossings $m6
    }
  }
  set direction [expr {$side eq "west" ? -1 : 1}]
  set placed ""
  for {set offset $first_offset} {$offset <= $fed_end - $strap_width / 2} {incr offset $offset_step} {
    set cx [expr {$end + $direction * $offset}]
    set box [list [expr {$cx - $strap_width / 2}] $y0 [expr {$cx + $strap_width / 2}] $y1]
    set clear 1
    foreach shape [concat $m5_shapes [lmap strap $straps {lindex $strap 3}]] {
      if {[box_distance $box $shape] < $strap_spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed $box
      break
    }
  }
  if {$placed eq ""} {
    error "no place for a $net strap within 1 um of the rail ends on the $side side of $sram"
  }
  set crossings [lmap m6 $crossings {expr {[lindex $m6 0] <= $cx && [lindex $m6 2] >= $cx ? $m6 : [continue]}}]
  if {[llength $crossings] == 0} {
    error "the $net strap on the $side side of $sram meets no M6 strap of its net"
  }
  lappend straps [list $sram $side $net $placed $ys $crossings]
}

# Draw the straps, a stack on each rail end that they cross, and a via to each M6 strap
# Each net's new shapes go into a special wire of their own. The shapes are
# also written out, so that the DRC windows that hold them can be found.
set shapes_file [open $shapes_path w]
puts $shapes_file "# Generated by $shapes_source: the new supply shapes of $strap_work, in um"
puts $shapes_file "layer\txmin\tymin\txmax\tymax"
proc write_shape {layer x0 y0 x1 y1} {
  puts $::shapes_file [join [list $layer [um $x0] [um $y0] [um $x1] [um $y1]] \t]
}
set new_boxes {}
set patterns {}
set stacks 0
set upper_vias 0
foreach name {VDD VSS} {
  dict set patterns $name [stack_pattern [$block findNet $name]]
}
foreach strap $straps {
  lassign $strap sram side net box ys crossings
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set m5 [$tech findLayer M5]
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
  write_shape M5 $x0 $y0 $x1 $y1
  lappend new_boxes [list M5 $x0 $y0 $x1 $y1]
  set cx [expr {($x0 + $x1) / 2}]
  lassign [dict get $patterns $net] stack upper
  foreach y $ys {
    foreach part $stack {
      if {[lindex $part 0] eq "via"} {
        lassign $part kind via dx dy
        set sbox [odb::dbSBox_create $swire $via [expr {$cx + $dx}] [expr {$y + $dy}] STRIPE]
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          set bx0 [expr {[$via_box xMin] + $cx + $dx}]
          set by0 [expr {[$via_box yMin] + $y + $dy}]
          set bx1 [expr {[$via_box xMax] + $cx + $dx}]
          set by1 [expr {[$via_box yMax] + $y + $dy}]
          write_shape $layer $bx0 $by0 $bx1 $by1
          lappend new_boxes [list $layer $bx0 $by0 $bx1 $by1]
        }
      } else {
        lassign $part kind layer bx0 by0 bx1 by1
        odb::dbSBox_create $swire $layer [expr {$cx + $bx0}] [expr {$y + $by0}] [expr {$cx + $bx1}] [expr {$y + $by1}] STRIPE
        write_shape [$layer getName] [expr {$cx + $bx0}] [expr {$y + $by0}] [expr {$cx + $bx1}] [expr {$y + $by1}]
        lappend new_boxes [list [$layer getName] [expr {$cx + $bx0}] [expr {$y + $by0}] [expr {$cx + $bx1}] [expr {$y + $by1}]]
      }
    }
    incr stacks
  }
  lassign $upper via dx dy
  foreach m6 $crossings {
    set my [expr {([lindex $m6 1] + [lindex $m6 3]) / 2}]
    odb::dbSBox_create $swire $via [expr {$cx + $dx}] [expr {$my + $dy}] STRIPE
    foreach via_box [$via getBoxes] {
      set layer [[$via_box getTechLayer] getName]
      write_shape $layer [expr {[$via_box xMin] + $cx + $dx}] [expr {[$via_box yMin] + $my + $dy}] \
        [expr {[$via_box xMax] + $cx + $dx}] [expr {[$via_box yMax] + $my + $dy}]
      lappend new_boxes [list $layer [expr {[$via_box xMin] + $cx + $dx}] [expr {[$via_box yMin] + $my + $dy}] \
        [expr {[$via_box xMax] + $cx + $dx}] [expr {[$via_box yMax] + $my + $dy}]]
    }
    incr upper_vias
  }
}
close $shapes_file

say "New straps"
say [format "%-34s %-6s %-4s %18s %17s %6s %6s" SRAM side net "x (um)" "y (um)" stacks "to M6"]
foreach strap $straps {
  lassign $strap sram side net box ys crossings
  lassign $box x0 y0 x1 y1
  say [format "%-34s %-6s %-4s %8s-%-9s %8s-%-8s %6d %6d" $sram $side $net [um $x0] [um $x1] [um $y0] [um $y1] [llength $ys] [llength $crossings]]
}
say [format "%d straps, %d via stacks from M2 to M5, %d vias from M5 to M6" [llength $straps] $stacks $upper_vias]
say ""

# List the rail ends beside the SRAMs after the straps, and stop if any is still fed from one end
set ends_after [sram_rail_ends]
report_rail_ends "Rail ends beside the SRAMs, after $strap_work" $ends_after
set unfed [lmap item $ends_after {expr {[lindex $item 5] > $fed_end ? $item : [continue]}}]
if {[llength $unfed] > 0} {
  error "[llength $unfed] rail ends beside the SRAMs still lie over 1 um from a feed, such as [lindex $unfed 0]"
}
