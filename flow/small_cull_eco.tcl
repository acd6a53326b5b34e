# Small-triangle cull ECO of a released layout

set start $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
set start_chains $::env(ECO_START_CHAINS)
set results $::env(ECO_DIR)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
file delete {*}[lmap suffix {odb def spef} {string cat $results/small_cull. $suffix}] \
  $results/scan_chains.txt $reports/small_cull.rpt

# Print the time of each step as it ends
set step_start [clock milliseconds]
set step_times {}
proc step_done {name} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $name $seconds
  puts [format "small_cull: %s took %.1f s" $name $seconds]
  set ::step_start $now
}

# Write lines to the report as well as to the log
set report [open $reports/small_cull.rpt w]
proc say {line} {
  puts $::report $line
  puts "small_cull: $line"
}

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $start_spef
step_done "reading the released layout, its constraints and parasitics"

if {![info exists ::env(ECO_REPAIR_HOOK)] || ![file exists $::env(ECO_REPAIR_HOOK)]} {
  error "no hook in ECO_REPAIR_HOOK with the repair commands of the ECO"
}
source $::env(ECO_REPAIR_HOOK)

# Hold margin, as in the timing ECO of the grade
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 3.0}]

# Name a timing scene by its mode and corner, such as "shift ff"
proc scene_label {scene} {
  return "[sta::scene_mode_name $scene] [lindex [split [get_name $scene] _] end]"
}

# Worst slack of each mode and corner
proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set label [scene_label $scene]
    dict set slacks "setup slack, $label" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set slacks "hold slack, $label" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}
set slacks_before [scene_slacks]
step_done "timing the released layout"

# Repair setup to the released layout's worst setup slack, and at least 1 ps
# Without it the new loads on the operand registers took 3.7 ps of the 1.2
# GHz grade's setup on this extraction and 10 ps at sign-off (run k2).
set setup_margin 1.0
dict for {name slack} $slacks_before {
  if {[string match "setup*" $name] && $slack > $setup_margin} {
    set released_setup [expr {[info exists released_setup] ? min($released_setup, $slack) : $slack}]
  }
}
if {[info exists released_setup]} {
  set setup_margin [format %.1f [expr {floor(10 * $released_setup) / 10.0}]]
}
say "setup repaired to $setup_margin ps, the released worst setup slack, and hold to $hold_margin ps"

# Remove the fill and open the global routes for the changes
remove_fillers
global_route -start_incremental

# Record the released cells, the clock nets and the pins of every net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
proc all_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [all_net_pins]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] [net_pins $net]
  }
}

# Find each register of the released layout by its RTL name
# The layout names a flop after its register with a suffix of synthesis,
# such as u_cull.t4_miss$_DFF_P_, and escapes its brackets.
proc register_name {inst_name} {
  set name [string map {\\ {}} $inst_name]
  return [string range $name 0 [expr {[string last "\$" $name] - 1}]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the layout"
  }
  return [dict get $::registers $name]
}

# Expand a name with one bit range, such as v0_data[95:92], into its bits
proc bits {name} {
  if {![regexp {^(.*)\[([0-9]+):([0-9]+)\](.*)$} $name -> head high low tail]} {
    return [list $name]
  }
  set names {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend names "$head\[$bit\]$tail"
  }
  return $names
}

# Read a table of two columns, skipping comments
proc read_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2} {
      error "$path: a line of [llength $line] words, two expected: $line"
    }
    lappend rows $line
  }
  close $file
  return $rows
}

# Read the cells and ports of the synthesized ECO logic
proc read_logic {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[string first "1'b" $text] >= 0 || [regexp {\massign\M} $text]} {
    error "$path ties or joins nets directly, which the ECO does not place"
  }
  set ports {}
  foreach {- direction range name} [regexp -all -inline {(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $text] {
    foreach bit [bits [string cat $name [string trim $range]]] {
      dict set ports $bit $direction
    }
  }
  set cells {}
  foreach statement [split $text ";"] {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
        dict set pins $pin $net
      }
      lappend cells [list $master $name $pins]
    }
  }
  if {[llength $cells] == 0} {
    error "$path holds no cell of the kit"
  }
  return [list $ports $cells]
}
lassign [read_logic $::env(ECO_LOGIC)] logic_ports logic_cells
say [format "ECO logic: %d cells, %d port bits" [llength $logic_cells] [dict size $logic_ports]]

# Name the new registers as the synthesis of the changed RTL does
set file [open $::env(ECO_SYNTH)]
set synth_text [read $file]
close $file
proc synth_instance {register} {
  set pattern [string cat {\\} [string map {[ {\[} ] {\]} . {\.}} $register] {\$\S*}]
  set found [regexp -all -inline $pattern $::synth_text]
  if {[llength [lsort -unique $found]] != 1} {
    error "the changed RTL's netlist has [llength [lsort -unique $found]] flops for $register, one expected"
  }
  return [string range [lindex $found 0] 1 end]
}

# Join a pin to a net, or take it off its net, also where the net is held
# The scan enable and clock nets are held against repair.
proc join_pin {iterm net} {
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL" && $held ne ""} {
      dict set ::held_state $held [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach held [list $old $net] {
    if {$held ne "NULL" && $held ne ""} {
      $held setDoNotTouch [dict get $::held_state $held]
    }
  }
}
set held_state {}

# Add each register beside the one that it joins, on its clock net and scan enable
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set new_flops {}
foreach row [read_table $::env(ECO_REGISTERS)] {
  lassign $row name beside
  set neighbour [register $beside]
  set instance_name [string map {[ {\[} ] {\]}} [synth_instance $name]]
  set flop [odb::dbInst_create $block $flop_master $instance_name]
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  foreach pin {CLK SE} {
    join_pin [$flop findITerm $pin] [[$neighbour findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block "small_cull_[string map {. _ [ _ ] {}} $name]_qn"]
  join_pin [$flop findITerm QN] $output
  dict set registers $name $flop
  lappend new_flops [list $name $flop $neighbour]
}
say [format "%d registers added" [llength $new_flops]]

# Find the net of each port on its pin, before any output moves a pin
set taps {}
foreach row [read_table $::env(ECO_TAPS)] {
  lassign $row port pin
  if {![regexp {^(.*)/(\w+)$} $pin -> register_range pin_name]} {
    error "no register/PIN in $pin"
  }
  set port_bits [bits $port]
  set register_bits [bits $register_range]
  if {[llength $port_bits] != [llength $register_bits]} {
    error "$port and $register_range differ in width"
  }
  foreach port_bit $port_bits register_bit $register_bits {
    if {![dict exists $logic_ports $port_bit]} {
      error "the ECO logic has no port $port_bit"
    }
    set iterm [[register $register_bit] findITerm $pin_name]
    if {[dict get $logic_ports $port_bit] eq "input"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$register_bit/$pin_name has no net for $port_bit"
      }
      dict set taps $port_bit [list input $net]
    } else {
      dict lappend taps $port_bit output $iterm
    }
  }
}
dict for {port_bit direction} $logic_ports {
  if {![dict exists $taps $port_bit]} {
    error "no pin for the ECO logic's port $port_bit"
  }
}

# Give each output a net of its own, and move its pins onto it
set port_nets {}
dict for {port_bit tap} $taps {
  if {[lindex $tap 0] eq "input"} {
    dict set port_nets $port_bit [lindex $tap 1]
    continue
  }
  set net [odb::dbNet_create $block "small_cull_[string map {[ _ ] {}} $port_bit]"]
  foreach {- iterm} $tap {
    join_pin $iterm $net
  }
  dict set port_nets $port_bit $net
}

# Add the logic's cells, with a net of their own for each inner net
set new_cells {}
set inner_nets {}
foreach cell $logic_cells {
  lassign $cell master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the kit"
  }
  set inst [odb::dbInst_create $block $master "small_cull_cell[string trim $name _]"]
  dict for {pin net_name} $pins {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[dict exists $inner_nets $net_name]} {
      set net [dict get $inner_nets $net_name]
    } else {
      set net [odb::dbNet_create $block "small_cull_net[string trim $net_name _]"]
      dict set inner_nets $net_name $net
    }
    join_pin [$inst findITerm $pin] $net
  }
  lappend new_cells $inst
}
say [format "%d logic cells added, %d inner nets" [llength $new_cells] [dict size $inner_nets]]
step_done "adding the registers and the logic"

# Read the chains of the released layout
set chains {}
set file [open $start_chains]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line -> chain clock length]} {
    set current $chain
    dict set chains $chain clock $clock
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+[0-9]+ (true|inverted) (\S+)$} $line -> - name]} {
    dict with chains $current {lappend flops $name}
  } elseif {[string trim $line] ne ""} {
    error "$start_chains: a line not understood: $line"
  }
}
close $file

# Tell whether a cell drives a scan_out port
proc scan_out_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Find the next stage of a chain on a flop's output: a scan input, or the
# input of a cell that drives scan_out or of a polarity inverter. With
# through set, it follows the hold buffers that repair put on the link.
proc chain_next {net {through 0}} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [[$iterm getInst] getName]
    if {$pin eq "SI" || ($pin eq "A" && [regexp {^(scan_out_driver|small_cull_scan_inverter)_} $inst])
        || ($pin eq "A" && [scan_out_cell [$iterm getInst]])} {
      return $iterm
    }
  }
  if {$through} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [chain_next [[$inst findITerm Y] getNet] 1]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Stitch the new registers, one a chain, into the shortest chains of their clock
# Chains stay balanced within one flop: every chain of the shortest length
# takes a register first, then chains one flop longer if registers are left.
# Within each set the pairs of a register and a chain are taken nearest
# first, and a register goes after the chain's flop nearest to it, where that
# flop feeds the next stage directly.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc chain_clock {name} {
  set name [string map {\\ {}} $name]
  dict for {chain fields} $::chains {
    if {$name in [dict get $fields flops]} {
      return [dict get $fields clock]
    }
  }
  error "$name is in no chain of the record"
}
proc nearest_link {chain flop} {
  set best ""
  foreach member [dict get $::chains $chain flops] {
    set inst [$::block findInst [string map {[ {\[} ] {\]}} $member]]
    if {$inst eq "NULL" || [chain_next [[$inst findITerm QN] getNet]] eq ""} {
      continue
    }
    set gap [distance [$inst getLocation] [$flop getLocation]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return $best
}
set clock [lsort -unique [lmap item $new_flops {chain_clock [[lindex $item 2] getName]}]]
if {[llength $clock] != 1} {
  error "the new registers' neighbours are on several clocks: $clock"
}
set lengths {}
dict for {chain fields} $chains {
  if {[dict get $fields clock] eq $clock} {
    dict set lengths $chain [llength [dict get $fields flops]]
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set waiting [lmap item $new_flops {lindex $item 1}]
set chosen {}
set chain_inserts {}
foreach length [list $shortest [expr {$shortest + 1}]] {
  set open [lmap {chain count} $lengths {expr {$count == $length ? $chain : [continue]}}]
  set pairs {}
  foreach flop $waiting {
    foreach chain $open {
      set link [nearest_link $chain $flop]
      if {$link ne ""} {
        lappend pairs [list [lindex $link 0] $flop $chain [lindex $link 1]]
      }
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap flop chain previous
    if {$flop ni $waiting || $chain in $chosen} {
      continue
    }
    set previous_out [[$previous findITerm QN] getNet]
    set next [chain_next $previous_out]
    join_pin [$flop findITerm SI] $previous_out
    join_pin $next [[$flop findITerm QN] getNet]
    set flops [dict get $chains $chain flops]
    set position [expr {[lsearch -exact $flops [string map {\\ {}} [$previous getName]]] + 1}]
    dict set chains $chain flops [linsert $flops $position [string map {\\ {}} [$flop getName]]]
    lappend chain_inserts [list [$flop getName] $chain [$previous getName] [expr {$gap / double($dbu)}]]
    lappend chosen $chain
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
  }
  if {[llength $waiting] == 0 || [llength [lmap chain $open {expr {$chain in $chosen ? [continue] : $chain}}]] > 0} {
    break
  }
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new registers found no chain that keeps the chains balanced"
}

# Keep scan_in's polarity at scan_out of each chain that gained a flop
# Every flop inverts, so each such chain gets an inverter in front of the
# cell that drives its scan_out port. Repair took some chains' own scan_out
# drivers out, so that cell is the port's buffer there.
proc scan_out_driver {chain} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] ne "scan_out\[$chain\]"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  error "no cell drives scan_out\[$chain\]"
}
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
foreach chain $chosen {
  set driver [scan_out_driver $chain]
  set inverter [odb::dbInst_create $block $inverter_master "small_cull_scan_inverter_$chain"]
  $inverter setLocation {*}[$driver getLocation]
  $inverter setPlacementStatus PLACED
  set driver_in [$driver findITerm A]
  join_pin [$inverter findITerm A] [$driver_in getNet]
  set inverted [odb::dbNet_create $block "small_cull_scan_inverted_$chain"]
  join_pin [$inverter findITerm Y] $inverted
  join_pin $driver_in $inverted
  lappend new_cells $inverter
}
foreach insert $chain_inserts {
  lassign $insert name chain previous gap
  say [format "%s stitched into chain %d after %s, %.1f um away" $name $chain $previous $gap]
}

# Write the chains again with the new registers in place
# The inverters stand after the last flop, so a position's polarity still
# follows its parity.
set file [open $results/scan_chains.txt w]
dict for {chain fields} $chains {
  set flops [dict get $fields flops]
  puts $file "chain $chain clock [dict get $fields clock] length [llength $flops]"
  set position 0
  foreach name $flops {
    puts $file "  $position [expr {$position % 2 ? "inverted" : "true"}] $name"
    incr position
  }
}
close $file
say [format "%d registers stitched into %d chains, %d polarity inverters added" [llength $chain_inserts] [llength $chosen] [llength $chosen]]

# Place each new cell at the middle of the cells that it connects to
# The logic cells start at the middle of the register pins that they tap,
# and then move to the mean of their neighbours a few times.
set new_set {}
foreach inst [concat $new_cells [lmap item $new_flops {lindex $item 1}]] {
  dict set new_set $inst 1
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set positions {}
foreach inst $new_cells {
  set fixed [lmap other [neighbours $inst] {expr {[dict exists $new_set $other] ? [continue] : [inst_center $other]}}]
  if {[llength $fixed] == 0} {
    set fixed [list [inst_center [lindex $new_flops 0 1]]]
  }
  dict set positions $inst [mean_point $fixed]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach other [neighbours $inst] {
      lappend points [expr {[dict exists $positions $other] ? [dict get $positions $other] : [inst_center $other]}]
    }
    dict set positions $inst [mean_point $points]
  }
}
dict for {inst point} $positions {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every released cell locked
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst]} {
    lappend released $inst
  }
}
proc legalize {} {
  foreach inst $::released {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::released {
    $inst setPlacementStatus [lindex [dict get $::start_cells [$inst getName]] 3]
  }
}
legalize
step_done "stitching and placing the new cells"

# Apply the damage of a check, if one is named
if {[info exists ::env(ECO_DAMAGE)] && $::env(ECO_DAMAGE) ne ""} {
  puts "small_cull: applying the damage in $::env(ECO_DAMAGE)"
  source $::env(ECO_DAMAGE)
}

# Hold the ECO to its own rules: no released cell moved, resized or removed,
# no clock net changed but for the new registers' clock pins, and every flop
# in a chain of the record
proc own_faults {} {
  set block [ord::get_db_block]
  set faults {}
  dict for {name fields} $::start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "released cell $name removed"
      continue
    }
    lassign $fields master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "released cell $name resized from $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend faults "released cell $name moved"
    }
  }
  set new_clock_pins [lmap item $::new_flops {string cat [[lindex $item 1] getName] /CLK}]
  dict for {name pins} $::clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "clock net $name removed"
      continue
    }
    set now [net_pins $net]
    foreach pin $now {
      if {$pin ni $pins && $pin ni $new_clock_pins} {
        lappend faults "clock net $name gained $pin"
      }
    }
    foreach pin $pins {
      if {$pin ni $now} {
        lappend faults "clock net $name lost $pin"
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*BUF*" $master] || [string match "*INV*" $master]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $::start_cells [$inst getName]]} {
          lappend faults "new cell [$inst getName] on clock net [$net getName]"
          break
        }
      }
    }
  }
  set chained {}
  dict for {chain fields} $::chains {
    foreach name [dict get $fields flops] {
      dict set chained $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $chained [string map {\\ {}} [$inst getName]]]} {
      lappend faults "flop [$inst getName] is in no chain"
    }
  }
  foreach item $::new_flops {
    set flop [lindex $item 1]
    set si [[$flop findITerm SI] getNet]
    if {$si eq "NULL" || [chain_next [[$flop findITerm QN] getNet] 1] eq ""} {
      lappend faults "flop [$flop getName] is not stitched, its output reaches [net_pins [[$flop findITerm QN] getNet]]"
    }
  }
  return $faults
}
proc check_own_rules {} {
  set faults [own_faults]
  if {[llength $faults] > 0} {
    foreach fault $faults {
      say "fault: $fault"
    }
    close $::report
    error "the ECO broke its own rules: [llength $faults] faults, see $::reports/small_cull.rpt"
  }
}
check_own_rules
step_done "checking the ECO's own rules"

# Route the nets whose pins changed since a snapshot, or that join a new cell
proc route_changed {pins_before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $::new_set [$iterm getInst]]} {
        set touched 1
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::routed_nets $name 1
      incr count
    }
  }
  puts "small_cull: $count nets to route"
  global_route -end_incremental

  # The router can stop with DRT-1231, a pin without access, on a net that the
  # ECO did not touch. Every signal wire is then destroyed and routed again on
  # the global routes.
  if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::reports/small_cull_drc.rpt -verbose 1} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    puts "small_cull: the router stopped with DRT-1231, routing every signal net again"
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::reports/small_cull_drc.rpt -verbose 1
  }

  # Repair antennas on the new long nets, routing again after each round
  for {set round 1} {[check_antennas -report_file $::reports/small_cull_antenna.rpt] > 0 && $round <= 3} {incr round} {
    puts "small_cull: antenna repair, round $round"
    repair_antennas
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::reports/small_cull_drc.rpt -verbose 1
  }
  return $count
}

# Extract the routed wires with the kit's rules and time them
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/small_cull.spef
  read_spef $::results/small_cull.spef
}

# List what misses its margin
proc misses {} {
  set failing {}
  foreach scene [sta::scenes] {
    set label [scene_label $scene]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $::setup_margin} {
      lappend failing [format "setup %.1f ps, %s" $setup $label]
    }
    if {$hold < $::hold_margin} {
      lappend failing [format "hold %.1f ps, %s" $hold $label]
    }
  }
  return $failing
}

set routed_nets {}
set rerouted [route_changed $start_pins]
extract
step_done "routing and extraction of the new cells"

# Ends of the new paths: the new registers' inputs, the pins that the
# logic's outputs drive, and the scan inputs that the new registers feed
set new_ends {}
foreach item $new_flops {
  set flop [lindex $item 1]
  lappend new_ends [$flop findITerm D] [$flop findITerm SI]
  set next [chain_next [[$flop findITerm QN] getNet]]
  if {$next ne "" && [[$next getMTerm] getName] eq "SI"} {
    lappend new_ends $next
  }
}
dict for {port_bit tap} $taps {
  if {[lindex $tap 0] eq "output"} {
    foreach {- iterm} $tap {
      if {$iterm ni $new_ends} {
        lappend new_ends $iterm
      }
    }
  }
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pad the new paths' hold to a margin of their own
# Sign-off read new scan links between two clock branches 0.5 to 5 ps below
# this stage (runs k3 and k4), where it read the released paths higher, so
# the new ends keep the grade's SMALL_CULL_HOLD_MARGIN, and at least its ECO
# margin. The padding is a buffer, or the grade's first delay cell, in front
# of the end.
set new_hold_margin $hold_margin
if {[info exists ::env(SMALL_CULL_HOLD_MARGIN)] && $::env(SMALL_CULL_HOLD_MARGIN) ne ""} {
  set new_hold_margin [expr {max($hold_margin, $::env(SMALL_CULL_HOLD_MARGIN))}]
}
set pad_cell [expr {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne "" ? [lindex $::env(HOLD_CELLS) 0] : "BUFx2_ASAP7_75t_R"}]
proc new_hold_misses {} {
  set failing {}
  foreach iterm $::new_ends {
    set slack [get_property [get_pins [iterm_name $iterm]] slack_min]
    if {$slack ne "" && abs($slack) < 1e20 && $slack < $::new_hold_margin} {
      lappend failing $iterm
    }
  }
  return $failing
}
set padded 0
proc pad_new_hold {} {
  foreach iterm [new_hold_misses] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    with_hold_cells {
      insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins [iterm_name $iterm]] \
        -buffer_name small_cull_hold -net_name small_cull_hold_net
    }
    $inst setDoNotTouch $held
    incr ::padded
  }
}

# Repair, with every released cell held, and route again
# The first round repairs the new nets' slew and load with a margin, because
# sign-off read a 108 um scan link over the slew limit that this stage had
# read under it (run k3). Repair may size and buffer only what the ECO
# added, and buffer the released nets that the new logic taps, but no clock
# net.
for {set round 1} {($round == 1 || [llength [misses]] > 0 || [llength [new_hold_misses]] > 0) && $round <= 3} {incr round} {
  foreach miss [misses] {
    puts "small_cull: repair round $round, misses $miss"
  }
  foreach iterm [new_hold_misses] {
    puts "small_cull: repair round $round, new end [iterm_name $iterm] under $new_hold_margin ps of hold"
  }
  set pins_before [all_net_pins]
  global_route -start_incremental
  set held {}
  foreach object [concat $released [lmap name [dict keys $clock_nets] {$block findNet $name}]] {
    lappend held $object [$object isDoNotTouch]
    $object setDoNotTouch 1
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[llength [lsearch -all -inline [misses] setup*]] > 0} {
    eco_buffer_setup $setup_margin
  }
  if {[llength [lsearch -all -inline [misses] hold*]] > 0} {
    with_hold_cells {eco_repair_hold $hold_margin}
  }
  for {set pass 0} {$pass < 3 && [llength [new_hold_misses]] > 0} {incr pass} {
    pad_new_hold
  }
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      dict set new_set $inst 1
    }
  }
  legalize
  check_own_rules
  incr rerouted [route_changed $pins_before]
  extract
  step_done "repair round $round"
}

say [format "%d buffers padded the new paths' hold to %.1f ps" $padded $new_hold_margin]

# Fill the rows again and join the new cells to the supplies
set fillers {}
foreach vt $::env(LAYOUT_VTS) {
  set flavor [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/check_placement_small_cull.rpt
check_own_rules
step_done "fill"

# Time the changed layout and count the router's and antenna violations
set slacks_after [scene_slacks]
set violations [eco_router_violations]
set antennas [check_antennas -report_file $reports/small_cull_antenna.rpt]
step_done "timing and checks of the changed layout"

# Report the figures before and after, and the worst path through the new logic
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
set added [expr {$added - $fill_count}]
say ""
say [format "%-30s %10s %10s" figure released "after ECO"]
dict for {name before} $slacks_before {
  say [format "%-30s %10.1f %10.1f" "$name (ps)" $before [dict get $slacks_after $name]]
}
say [format "%-30s %10s %10d" "router violations" - $violations]
say [format "%-30s %10s %10d" "antenna violations" - $antennas]
say ""
set paths $reports/small_cull_paths.rpt
file delete $paths
set new_nets [get_nets -quiet small_cull_*]
foreach scene [sta::scenes] {
  set label [scene_label $scene]
  foreach {side check} {max setup min hold} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -through $new_nets \
      -format end -digits 1 -no_line_splits]
    if {![regexp -line {^(\S+)[ \t]+.*[ \t](-?[0-9.]+) \((?:MET|VIOLATED)\)[ \t]*$} $text -> end slack]} {
      error "no $check path through the new logic in $label"
    }
    say [format "worst %s path through the new logic, %s: %.1f ps, to %s" $check $label $slack $end]
    set file [open $paths a]
    puts $file "$label $check"
    close $file
    report_checks -scenes $scene -path_delay $side -through $new_nets -format full_clock_expanded -digits 1 >> $paths
  }
}
say ""

# Stop where a margin is missed or the routing is not clean
set failing [misses]
foreach iterm [new_hold_misses] {
  lappend failing [format "hold of the new end %s under %.1f ps" [iterm_name $iterm] $new_hold_margin]
}
if {[llength $failing] > 0 || $violations > 0 || $antennas > 0} {
  foreach miss $failing {
    say "miss: $miss"
  }
  close $report
  file delete $results/small_cull.spef
  error "the ECO stopped: [llength $failing] misses, $violations router and $antennas antenna violations, see $reports/small_cull.rpt"
}

# List the new cells and the wires of the routed nets, for the DRC windows that hold them
set file [open $reports/small_cull_shapes.tsv w]
puts $file "# Generated by flow/small_cull_eco.tcl: the new cells and the wires of the nets that the ECO routed, in um"
puts $file "layer\txmin\tymin\txmax\tymax"
proc box_line {layer box} {
  return [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $file [box_line cell [$inst getBBox]]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name [dict keys $routed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
      [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
  }
}
close $file

write_db $results/small_cull.odb
write_def $results/small_cull.def
say [format "ECO of vpc_top: small-triangle cull, %d cells added (%d registers, %d logic, %d scan inverters, %d by repair), %d nets routed, no released cell moved, resized or removed" \
  $added [llength $new_flops] [llength $logic_cells] [llength $chosen] [expr {$added - [llength $new_flops] - [llength $new_cells]}] \
  [dict size $routed_nets]]
foreach {step seconds} $step_times {
  puts $report [format "%-60s %7.1f s" $step $seconds]
}
close $report
step_done "writing the changed layout"
