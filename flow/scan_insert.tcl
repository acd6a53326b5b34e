# Scan flop swap of vpc_top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for the scan flop of the same drive and threshold
# DFFHQN and SDFH share D, CLK and QN, and SDFH adds SE and SI. The swap keeps
# the name, the nets and the region of each flop. SE joins scan_en now, and SI
# stays open until the chains are stitched after global placement.
set twins {DFFHQN SDFH}
set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    continue
  }
  set twin [string map $twins $name]
  set twin_master [$db findMaster $twin]
  if {$twin eq $name || $twin_master eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr swapped "$name $twin"
}

# Join the new flops to the supply nets
global_connect

# Stop on any register that has no scan twin
if {[llength $missing] > 0} {
  error "registers without a scan flop: [join [lrange $missing 0 9] {, }]"
}

set report [open $reports/scan_insert.rpt w]
dict for {pair count} $swapped {
  puts $report "[lindex $pair 0] -> [lindex $pair 1]: $count"
  puts "[lindex $pair 0] -> [lindex $pair 1]: $count"
}
close $report

write_db $results/scan_insert.odb
write_def $results/scan_insert.def
