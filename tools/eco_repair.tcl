# Router's own commands for the ECO stage

# Repair setup by sizing alone, or by sizing and buffers
# Neither moves unchanged cells or places the die again, so that only the
# changed cells need legal places.
proc eco_size_setup {margin} {
  repair_timing -setup -setup_margin $margin -sequence {size vt_swap} -skip_placing_again
}

proc eco_buffer_setup {margin} {
  repair_timing -setup -setup_margin $margin -sequence {size vt_swap buffer} -skip_placing_again
}

# Repair hold at the ends under the margin alone
# Without -hold_missed_only the repair also padded ends that met the margin,
# up to the route stage's 12 ps kept in the database: 803 buffers for 10
# failing ends.
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_placing_again
}

# Count the router's violations without routing
proc eco_router_violations {} {
  utl::teeStringBegin
  detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set messages [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
  if {[llength $counts] == 0} {
    error "the router's check printed no violation count"
  }
  return [lindex $counts end]
}
