# Timing of two copies of vpc_top in a test top

set corner $::env(TOP_CORNER)
set platform $::env(PLATFORM_DIR)
set findings {}

# Read only the kit's cells and the hand-off views, as the GPU top does
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_LEF)
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $::env(TOP_MODEL)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design vpc_pair} message]} {
  puts "time_pair: FAIL the top does not link: $message"
  exit 1
}
read_sdc $::env(TOP_SDC)

# Check that each copy is the model's cell
set copies [get_cells u_vpc_*]
if {[llength $copies] != 2} {
  lappend findings "[llength $copies] copies of vpc_top, not 2"
}
foreach copy $copies {
  if {[get_property $copy ref_name] ne "vpc_top" || [llength [get_lib_cells -quiet */vpc_top]] == 0} {
    lappend findings "[get_full_name $copy] is no cell of the timing model"
  }
}

# List unconstrained endpoints and unclocked registers
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops }
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend findings "check_setup: [string trim $line]"
  }
}

# Time every pin of each copy
# axi_bresp[0] is never read by the block, which issues no exclusive access, so
# its model gives it no arc.
set unread {axi_bresp[0]}
set clocks {clk aclk}
puts "time_pair: timing [llength $copies] copies at $corner"
foreach copy $copies {
  set name [get_full_name $copy]
  set worst_setup 1e9
  set worst_hold 1e9
  set timed 0
  foreach pin [get_pins -of_objects $copy] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port in $unread} {
      continue
    }
    if {$port in $clocks} {
      if {[get_property $pin arrival_max_rise] eq ""} {
        lappend findings "no clock arrives at [get_full_name $pin]"
      }
      continue
    }
    if {$direction eq "input"} {
      set setup [find_timing_paths -to $pin -path_delay max]
      set hold [find_timing_paths -to $pin -path_delay min]
    } else {
      set setup [find_timing_paths -from $pin -path_delay max]
      set hold [find_timing_paths -from $pin -path_delay min]
    }
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      lappend findings "no timed path through [get_full_name $pin] ($direction)"
      continue
    }
    incr timed
    set worst_setup [expr {min($worst_setup, [get_property [lindex $setup 0] slack])}]
    set worst_hold [expr {min($worst_hold, [get_property [lindex $hold 0] slack])}]
  }
  puts [format "time_pair: %s at %s: %d pins timed, worst setup %.1f ps, worst hold %.1f ps" \
    $name $corner $timed $worst_setup $worst_hold]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Judge the top
foreach finding [lrange $findings 0 19] {
  puts "time_pair: FAIL $finding"
}
if {[llength $findings] > 0} {
  puts "time_pair: FAIL at $corner, [llength $findings] findings"
  exit 1
}
puts "time_pair: PASS at $corner"
