# Hold buffers that the routed layout does not need

# Take out each hold buffer that the extracted routes show was not needed
# The ECO stage sources this as one of its ECO_EDITS, on the routed layout's
# extraction. Hold repair pads on placement and global-route estimates, and in
# runs h3 and h4 most padded ends kept 20 ps or more of hold on the routed
# layout. No repair takes a buffer out again. A buffer goes where every path
# through it keeps trim_room over the hold margin in each scene once its own
# delay in that scene is gone, and where the net that drives it keeps
# trim_setup_room of setup over the worst, since that net then carries the
# buffer's wire and loads. Buffers are judged one at a time with the timing
# updated, so that the buffers of one chain are judged in turn.
# The room counts from the scene's worst hold slack where that is above the
# margin, because the ECO stage refuses a layout whose worst slack got worse,
# and a trim down to the margin took run v2's worst hold at FF from 8.7 to
# 8.4 ps.
set trim_room 5.0
set trim_setup_room 30.0
set trim_worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::time_sta_ui [sta::worst_slack_scene $scene max]}]]
set trim_floor {}
foreach scene [sta::scenes] {
  set worst_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  dict set trim_floor $scene [expr {max($hold_margin, $worst_hold) + $trim_room}]
}

# Slack of the worst hold path through a buffer in one scene, and the buffer's
# delay on it, or none where the scene times no path through it
proc trim_path {buffer scene} {
  set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$buffer/A"} {
      set input [get_property $point arrival]
    } elseif {$name eq "$buffer/Y"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [list [get_property $path slack] [expr {$output - $input}]]
}

set trimmed 0
set judged 0
foreach cell [lsort [lmap cell [get_cells -quiet {hold* eco_hold*}] {get_full_name $cell}]] {
  incr judged

  # Keep it unless every scene that times it has room without it
  set keep 0
  set timed 0
  foreach scene [sta::scenes] {
    set found [trim_path $cell $scene]
    if {$found eq "none"} {
      continue
    }
    incr timed
    if {$found eq "" || [lindex $found 0] - [lindex $found 1] < [dict get $trim_floor $scene]} {
      set keep 1
      break
    }
  }
  if {$keep || $timed == 0} {
    continue
  }

  # Keep it where the driving net's other loads have little setup to spare
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $cell/A]] -filter "direction == output"] 0]
  if {$driver eq "" || [get_property $driver slack_max] < $trim_worst_setup + $trim_setup_room} {
    continue
  }

  # Take it out, naming it alone
  set object [get_cells -quiet $cell]
  if {[llength $object] != 1} {
    error "trim_hold: $cell is not one cell"
  }
  remove_buffers $object
  incr trimmed
}
puts "trim_hold: $trimmed of $judged hold buffers taken out, each with $trim_room ps of hold over the $hold_margin ps margin or the scene's worst hold left in every scene"
