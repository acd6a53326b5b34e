# Slower cell on the worst setup path at FF

# Swap the path's first LVT or SLVT logic cell to RVT
set path [lindex [find_timing_paths -scenes ff -path_delay max -group_path_count 1 -sort_by_slack] 0]
foreach point [get_property $path points] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $point pin] instance]]]
  if {$inst eq "NULL"} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ICG)} $name] && [regexp {_ASAP7_75t_S?L$} $name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t_R]]
    puts "slower: [$inst getName] swapped from $name to RVT"
    break
  }
}
