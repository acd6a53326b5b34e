# Worst path of one port at one corner, stage by stage

set corner $::env(PORT_PATH_CORNER)
read_db $::env(PORT_PATH_DB)
set timing_corners [list $corner]
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
read_spef $::env(PORT_PATH_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the latest path through the port, clock included
set port $::env(PORT_PATH_PORT)
# The object is looked up with the index escaped, since a bare one reads as a
# character class, and the timer takes the plain name.
set port_object [get_ports -quiet [string map {[ \\[ ] \\]} $port]]
if {[llength $port_object] != 1} {
  error "no port $port"
}
set direction [get_property $port_object direction]
if {$direction eq "output"} {
  set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
} else {
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
}
if {$path eq ""} {
  error "no timed path through $port"
}
puts "port_path: $port at $corner, [file tail $::env(PORT_PATH_DB)], slack [format %.1f [get_property $path slack]] ps"
report_checks -to $port -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1

# List each pin of the data path with its arrival, its step and its place
puts [format "port_path: %-48s %-26s %8s %7s %16s" pin cell arrival step "x, y (um)"]
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set cell port
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set place [format "%.1f, %.1f" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  } else {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set place [format "%.1f, %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
  puts [format "port_path: %-48s %-26s %8.1f %7.1f %16s" $name $cell $arrival $step $place]
  set previous $arrival
}
