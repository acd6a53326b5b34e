# Scan chains of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk aclk}} {
    error "[$inst getName] is clocked from '$root', not from clk or aclk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]
}

# Split each clock's flops into chains of equal length by location
# The flops are cut into columns west to east. Each chain climbs the western
# half of its column and comes down the eastern half, so that both of its ends
# lie near its scan ports on the south edge.
set chain_counts {clk 14 aclk 2}
set chains {}
dict for {clock count} $chain_counts {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set column [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 0]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    set position $last
    while {$position >= 0 && [first_stage [lindex $order $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "chain $index of $clock holds only synchronizer first stages"
    }
    if {$position != $last} {
      set moved [lindex $order $position]
      set order [linsert [lreplace $order $position $position] end $moved]
    }
    lappend chains [list $clock $order]
  }
}

# Join the flops, QN of one to SI of the next, from scan_in to scan_out
# SDFH has only QN, so each stage inverts. An odd chain ends on an inverter and
# an even one on a buffer, which keeps scan_out equal to scan_in delayed by the
# chain length. The port cell also drives the pin.
proc dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dead_driver $input
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set chain_file [open $results/scan_chains.txt w]
set report [open $reports/scan_stitch.rpt w]
set port 0
foreach chain $chains {
  lassign $chain clock order

  # Take the tie-off away from scan_out
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    dead_driver $old_net
  }

  # Start from scan_in
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $net
  }

  puts $chain_file "chain $port clock $clock length [llength $order]"
  set wire 0
  set previous [$in_port getBBox]
  set previous [list [$previous xCenter] [$previous yCenter]]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    lassign [$inst getLocation] x y
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]

    # Even positions load the scan_in bit itself, odd ones its complement
    puts $chain_file "  $position [expr {$position % 2 ? "inverted" : "true"}] [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # End on the port cell by the scan_out pin
  set odd [expr {[llength $order] % 2}]
  set cell [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] "scan_out_driver_$port"]
  [$cell findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
  [$cell findITerm Y] connect $out_net
  $out_port connect $out_net
  set pin [$out_port getBBox]
  $cell setLocation [$pin xCenter] [expr {[[$block getCoreArea] yMin] + $dbu}]
  $cell setPlacementStatus PLACED
  set wire [expr {$wire + abs([$pin xCenter] - [lindex $previous 0]) + abs([$pin yCenter] - [lindex $previous 1])}]

  set line [format "chain %2d  %-4s  %5d flops  ends on %s  %s  %.0f um of scan wire" $port $clock [llength $order] \
    [[lindex $order end] getName] [expr {$odd ? "inverter" : "buffer"}] [expr {$wire / double($dbu)}]]
  puts $report $line
  puts $line
  incr port
}
close $chain_file
close $report
global_connect

write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
