# Scan chain order along the built clock trees

# The chains were first stitched by location, before the trees existed, so
# that nearly every link joined flops under two different leaf buffers, often
# behind two different clock gates. At FF in scan shift such a link sees the
# skew between the two branches, and thousands of them needed hold buffers.
# Walking each tree depth first and cutting the walk into the clock's chains
# puts chain neighbours under one leaf buffer, apart from one link at each
# change of leaf. Every chain keeps its clock, its ports and its length.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_chain_counts {clk 14 aclk 2}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc scan_location {inst} {
  return [$inst getLocation]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order items {inst location} by nearest neighbour from a start location
proc scan_nearest_walk {items start} {
  set order {}
  set cursor $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [scan_distance [lindex $item 1] $cursor]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set cursor [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Walk a clock tree depth first from a net and return its flops in order
# At each net the flops that it clocks come first, in a nearest-neighbour
# walk, and then the buffers and clock gates that it drives, nearest first.
proc scan_tree_walk {net cursor_name} {
  upvar $cursor_name cursor
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[scan_is_flop $inst] && $pin eq "CLK"} {
      lappend flops [list $inst [scan_location $inst]]
    } elseif {([regexp {^(BUF|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [scan_output_net $inst]
      if {$output ne ""} {
        lappend branches [list $output [scan_location $inst]]
      }
    }
  }
  set order {}
  foreach item [scan_nearest_walk $flops $cursor] {
    lappend order [lindex $item 0]
    set cursor [lindex $item 1]
  }
  while {[llength $branches] > 0} {
    set next [lindex [scan_nearest_walk $branches $cursor] 0]
    set branches [lsearch -all -inline -not -exact $branches $next]
    lappend order {*}[scan_tree_walk [lindex $next 0] cursor]
  }
  return $order
}

# Count the links of a chain whose two flops hang on different clock nets
proc scan_split_links {order} {
  set split 0
  set previous ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr split
    }
    set previous $net
  }
  return $split
}

proc scan_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]
}

# Remove a buffer or inverter that now drives nothing, and any before it
proc scan_dead_buffer {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$input ne "NULL"} {
    incr removed [scan_dead_buffer $input]
  }
  return $removed
}

# Find the scan input that a net reaches, through buffers and inverters
proc scan_next_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match scan_out_driver_* [$inst getName]]} {
        set output [scan_output_net $inst]
        if {$output ne ""} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

# Read the chains as stitched, from each scan_in port to its scan_out driver
# The net at each chain's SI end, behind the port buffer, is kept for the
# new first flop.
set old_chains {}
set heads {}
set old_split 0
for {set port 0} {$port < 16} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set order {}
  while {[set iterm [scan_next_input $net]] ne ""} {
    if {[llength $order] == 0} {
      dict set heads $port [$iterm getNet]
    }
    lappend order [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  set driver [$block findInst "scan_out_driver_$port"]
  if {$driver eq "NULL" || [[$driver findITerm A] getNet] ne $net} {
    error "chain $port does not end on scan_out_driver_$port as stitched"
  }
  dict set old_chains $port $order
  incr old_split [scan_split_links $order]
}

# Take each chain's clock and length from the record of the first stitch
set record [open $results/scan_chains.txt]
set chain_clock {}
foreach line [split [read $record] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> port clock length]} {
    if {$length != [llength [dict get $old_chains $port]]} {
      error "chain $port holds [llength [dict get $old_chains $port]] flops, and its record says $length"
    }
    dict set chain_clock $port $clock
  }
}
close $record

# Walk each clock's tree and cut the walk into that clock's chains
# The chains are numbered west to east on the south edge, so the pieces go
# to the clock's ports in the order of their mean x.
set new_chains {}
dict for {clock count} $scan_chain_counts {
  set ports [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  if {[llength $ports] != $count} {
    error "the record gives $clock [llength $ports] chains, not $count"
  }
  set members {}
  foreach port $ports {
    foreach inst [dict get $old_chains $port] {
      dict set members $inst 1
    }
  }
  set root [[$block findBTerm $clock] getNet]
  set cursor [list [[[$block findBTerm $clock] getBBox] xMin] [[[$block findBTerm $clock] getBBox] yMin]]
  set walk {}
  foreach inst [scan_tree_walk $root cursor] {
    if {[dict exists $members $inst]} {
      lappend walk $inst
    }
  }
  if {[llength $walk] != [dict size $members]} {
    error "the $clock tree walk reached [llength $walk] of its [dict size $members] chained flops"
  }

  set total [llength $walk]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set piece [lrange $walk [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set sum 0
    foreach inst $piece {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend pieces [list [expr {$sum / [llength $piece]}] $piece]
  }
  foreach port $ports item [lsort -integer -index 0 $pieces] {
    set order [lindex $item 1]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    set position $last
    while {$position >= 0 && [scan_first_stage [lindex $order $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "chain $port of $clock holds only synchronizer first stages"
    }
    if {$position != $last} {
      set moved [lindex $order $position]
      set order [linsert [lreplace $order $position $position] end $moved]
    }
    dict set new_chains $port $order
  }
}

# Take every scan input and scan_out driver off its net
set removed 0
set old_nets {}
dict for {port order} $old_chains {
  foreach inst $order {
    set iterm [$inst findITerm SI]
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
  set iterm [[$block findInst "scan_out_driver_$port"] findITerm A]
  dict set old_nets [$iterm getNet] 1
  $iterm disconnect
}
foreach net [dict keys $old_nets] {
  if {$net in [dict values $heads]} {
    continue
  }
  incr removed [scan_dead_buffer $net]
}

# Join the flops again in the new order, QN of one to SI of the next
# SDFH has only QN, so each stage inverts, and the scan_out driver is an
# inverter after an odd chain and a buffer after an even one.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set chain_file [open $results/scan_chains_cts.txt w]
set report [open $reports/scan_order.rpt w]
puts $report [format "links between two clock nets: %d as stitched by location" $old_split]
set new_split 0
dict for {port order} [lsort -integer -stride 2 -index 0 $new_chains] {
  set net [dict get $heads $port]
  set wire 0
  set previous ""
  puts $chain_file "chain $port clock [dict get $chain_clock $port] length [llength $order]"
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_distance [$inst getLocation] $previous]}]
    }
    set previous [$inst getLocation]
    puts $chain_file "  $position [expr {$position % 2 ? "inverted" : "true"}] [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set driver [$block findInst "scan_out_driver_$port"]
  set odd [expr {[llength $order] % 2}]
  set master [expr {$odd ? $inverter : $buffer}]
  if {[[$driver getMaster] getName] ne [$master getName]} {
    $driver swapMaster $master
  }
  [$driver findITerm A] connect $net
  set split [scan_split_links $order]
  incr new_split $split
  puts $report [format "chain %2d  %-4s  %4d flops  %3d links between two clock nets  %5.0f um between flops  ends on %s" \
    $port [dict get $chain_clock $port] [llength $order] $split [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
}
puts $report [format "links between two clock nets: %d in the order of the trees" $new_split]
puts $report "buffers removed from the old links: $removed"
close $chain_file
close $report
puts "scan order: links between two clock nets $old_split before, $new_split after; $removed link buffers removed"
