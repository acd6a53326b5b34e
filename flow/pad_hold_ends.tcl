# Hold padding at register pins

# Pad each register input under the hold margin at its own pin
# The ECO stage sources this as ECO_EDITS ahead of its repair, on the routed
# layout's extraction. A buffer before the pin delays that end alone, where the
# stage's repair may buffer the driver's net instead: in run m3 it put a
# buffer on the vtx_cfg input net to mend one end by 3.8 ps and took 28 ps of
# setup from five others. An end is padded only while its setup slack stays
# 30 ps over the worst, so that the worst setup cannot move, and at most three
# times. Ends left under the margin go to the stage's repair.
set pad_cell BUFx2_ASAP7_75t_R
set pad_room 30.0
set pad_limit 3
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::time_sta_ui [sta::worst_slack_scene $scene max]}]]
set padded 0
set pad_ends 0
foreach pin [all_registers -edge_triggered -data_pins] {
  set rounds 0
  while {$rounds < $pad_limit && [get_property $pin slack_min] < $hold_margin
         && [get_property $pin slack_max] > $worst_setup + $pad_room} {
    puts [format "pad_hold: %s at hold %.1f ps, setup %.1f ps, padded" [get_full_name $pin] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name pad_hold -net_name pad_hold
    incr rounds
    incr padded
  }
  if {$rounds > 0} {
    incr pad_ends
  }
}
puts "pad_hold: $padded buffers at $pad_ends register inputs under the $hold_margin ps margin"
