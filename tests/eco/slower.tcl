# Slower worst setup path at FF

# Put a buffer in front of the last cell input on the path
# A buffer slows the path in any mix of Vt, where a Vt swap found nothing to
# swap on the 1.2 GHz grade's worst path, an input path of RVT cells.
set block [ord::get_db_block]
set path [lindex [find_timing_paths -scenes ff -path_delay max -group_path_count 1 -sort_by_slack] 0]
set load ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
    set load [$block findITerm [get_full_name $pin]]
  }
}
if {$load eq "" || $load eq "NULL"} {
  error "slower: no cell input on the worst setup path at FF"
}
set net [$load getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] slower_buffer]
set buffered [odb::dbNet_create $block slower_net]
$load disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered
$load connect $buffered
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
puts [format "slower: slower_buffer put in front of %s/%s, on a path of %.1f ps slack" \
  [[$load getInst] getName] [[$load getMTerm] getName] [get_property $path slack]]
