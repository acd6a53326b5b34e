# Flat port timing of vpc_top

set view $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)

# Load the one corner of the model
set timing_corners [list $view]
source [file dirname [info script]]/corners.tcl
set corner [string tolower $view]

# Time the routed design under the constraints of the model
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(MODEL_SDC)
set_load $::env(MODEL_LOAD) [all_outputs]

# Count every port from the clock edge at the clock pin, with no uncertainty
# Each port gets a delay of 0 on both clocks, and only the paths that start and
# end on the same clock are read below, as the arcs of a model relate to one.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_ports [lmap clock $clocks { get_full_name [get_property [get_clocks $clock] sources] }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
set options {}
foreach clock $clocks {
  set_input_delay 0 -clock $clock {*}$options [get_ports $inputs]
  set_output_delay 0 -clock $clock {*}$options [get_ports $outputs]
  set options -add_delay
}

# Write one line for each pin, clock and kind of value
set table [open $::env(MODEL_PATHS) w]
puts $table "# pin clock kind ps"

# Write the worst value of one kind for each clock from a list of path ends
# The value of a path end is a script of slack, arrival and period.
proc write_worst {pin kind path_ends value pick} {
  set worst {}
  foreach path_end $path_ends {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    set clock [get_name $capture]
    set slack [get_property $path_end slack]
    set arrival [get_property $path_end arrival]
    set period [get_property $capture period]
    set time [expr $value]
    if {![dict exists $worst $clock] || $time == [$pick $time [dict get $worst $clock]]} {
      dict set worst $clock $time
    }
  }
  dict for {clock time} $worst {
    puts $::table [format "%-22s %-5s %-11s %10.3f" $pin $clock $kind $time]
  }
}

# Measure setup and hold of every input and data edge with the derates of the constraints
puts "model paths: setup and hold of [llength $inputs] inputs"
foreach port $inputs {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    write_worst $port setup_$edge $paths {$period - $slack} tcl::mathfunc::max
    set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    write_worst $port hold_$edge $paths {-$slack} tcl::mathfunc::max
  }
}

# Measure clock-to-output and insertion without derates
# The model's delay arcs are nominal, so that the derate of the GPU top
# applies to them, while its checks carry the derates of the constraints.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
puts "model paths: clock-to-output of [llength $outputs] outputs"
foreach port $outputs {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    write_worst $port late_$edge $paths {$arrival} tcl::mathfunc::max
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    write_worst $port early_$edge $paths {$arrival} tcl::mathfunc::min
  }
}

# Take the insertion from the earliest and latest rising edge at a register
puts "model paths: insertion of $clocks"
foreach clock $clocks {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  puts $table [format "%-22s %-5s %-11s %10.3f" $port $clock insert_min [tcl::mathfunc::min {*}$early]]
  puts $table [format "%-22s %-5s %-11s %10.3f" $port $clock insert_max [tcl::mathfunc::max {*}$late]]
}
close $table
puts "model paths: wrote $::env(MODEL_PATHS)"
