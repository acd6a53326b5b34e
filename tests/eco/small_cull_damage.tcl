# Damage inside the small-triangle cull ECO
# Sourced by the stage after the new cells are placed, with its variables.

# Move the released flop beside the first new register by one site
set victim [lindex $new_flops 0 2]
set location [$victim getLocation]
$victim setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
puts "damage: moved [$victim getName] by one site"

# Put a buffer on the clock net of the last new register, in front of its clock pin
set flop [lindex $new_flops end 1]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] small_cull_damage_clock_buffer]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block small_cull_damage_clock]
join_pin [$buffer findITerm A] $clock_net
join_pin [$buffer findITerm Y] $buffered
join_pin $clock_pin $buffered
puts "damage: buffered the clock pin of [$flop getName] on [$clock_net getName]"

# Take the second new register out of its chain, joining its neighbours directly
set flop [lindex $new_flops 1 1]
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
set next [chain_next $scan_out]
join_pin $next $scan_in
join_pin [$flop findITerm SI] ""
puts "damage: took [$flop getName] out of its chain"
