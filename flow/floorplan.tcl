# Floorplan of vpc_top

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(LAYOUT_NETLIST)
link_design vpc_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/floorplan.rpt w]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc note {text} {
  puts $text
  puts $::report $text
}

proc cells_matching {pattern} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Sum the area of cells, each flop at the size of its scan twin
proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Sum the synthesized cell and SRAM areas
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die at 1.6 wide for 1 high, with a core at the starting utilization
# The margin is four rows, which is also 20 sites, so the core starts on the
# row and site grid. The height solves (1.6 h - 2 m)(h - 2 m) = area.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect 1.6
set margin 1.08
set row_height 0.27
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set b [expr {2 * $margin * ($aspect + 1)}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]

# Grow the die where the core is too short for the SRAM columns over the index SRAMs
# The two rows of SRAMs keep 4.32 um between them for their halos and a rail.
# The compact derivative (SRAM_ARRANGEMENT index_column) stacks the two index
# SRAMs in a column of their own instead, which the core must hold with its
# halos and a strip of rows below it.
set arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : "stacked"}]
set sram_heights {}
foreach master {fakeram_256x128 fakeram_256x64} {
  lappend sram_heights [um [[[ord::get_db] findMaster $master] getHeight]]
}
if {$arrangement eq "stacked"} {
  set stack_height [expr {[tcl::mathop::+ {*}$sram_heights] + 2 * 2.16}]
  set die_height [expr {max($die_height, $stack_height + 2 * $margin)}]
} elseif {$arrangement eq "index_column"} {
  set stack_height [expr {2 * [lindex $sram_heights 1] + 2 * 2.16}]
  if {$die_height - 2 * $margin < $stack_height + 10.0} {
    error [format "core %.1f um high holds no index column of %.1f um with a strip below it" \
      [expr {$die_height - 2 * $margin}] $stack_height]
  }
} else {
  error "SRAM_ARRANGEMENT is stacked or index_column, not $arrangement"
}
set die_height [expr {[snap_up [expr {$die_height - 2 * $margin}] $row_height] + 2 * $margin}]
set die_width [snap_up [expr {$aspect * $die_height}] 0.216]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set start_utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
note [format "cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]
note [format "die %.3f x %.3f um, %.1f um2, ratio %.3f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
note [format "core %.3f x %.3f um, %.1f um2, utilization %.2f%%" $core_width $core_height [expr {$core_width * $core_height}] $start_utilization]

proc sram_names {pattern} {
  set names {}
  foreach inst [cells_matching $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

if {$arrangement eq "stacked"} {
  # Size the east strip from the registers of the drain, crossing, AXI manager and
  # second pass-through stage, which carry their unit's name
  set east_area 0.0
  foreach pattern {u_stream.u_drain.* u_stream.u_cdc.* u_stream.u_axi.* u_pt.u_stage1.*} {
    set east_area [expr {$east_area + [cell_area [cells_matching $pattern]]}]
  }
  set east_strip [expr {max(12.0, [snap_up [expr {$east_area / $utilization / $core_height}] 0.432])}]
  note [format "east strip %.1f um wide for %.1f um2 of cells" $east_strip $east_area]

  # Place the position SRAMs in columns from the east strip westwards, top-aligned
  # Every SRAM is R0 with its pins facing west, toward the packer and the triangle
  # output that write it. The drain reads them across M5 to M7. Origins sit on
  # multiples of 0.432 um in x (sites and M5 tracks) and 0.048 um in y, so the
  # M4 pins land on tracks.
  set channel 8.0
  set sram_width 16.72
  set x [expr {$core_right - $east_strip - $sram_width}]
  set position_rams [lsort -decreasing [sram_names u_stream.u_pos_buf.u_ram*]]
  foreach name $position_rams {
    set master [[$block findInst $name] getMaster]
    set height [um [$master getHeight]]
    set x [snap_down $x 0.432]
    set y [snap_down [expr {$core_top - $height}] 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    note [format "%s at %.3f %.3f R0" $name $x $y]
    dict set sram_columns $name $x
    set x [expr {$x - $channel - $sram_width}]
  }
  set sram_west [expr {$x + $sram_width}]

  # Place the index SRAMs under the two western position columns, bottom-aligned
  set index_rams [sram_names u_stream.u_idx_buf.u_ram*]
  set columns [lsort -real [dict values $sram_columns]]
  foreach name $index_rams x [lrange $columns 0 [llength $index_rams]-1] {
    set y [snap_up $core_bottom 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    note [format "%s at %.3f %.3f R0" $name $x $y]
  }
} else {
  # Keep east of the SRAMs only the column of the second pass-through stage
  # The drain, crossing and AXI manager take the rows under the SRAMs, by the
  # AXI pins at the south end of the east edge, so that the logic west of the
  # SRAMs stays wide enough for the file region.
  set stage_area [cell_area [cells_matching u_pt.u_stage1.*]]
  set east_column [expr {max(2.16, [snap_up [expr {$stage_area / 0.60 / (0.70 * $core_height)}] 0.054])}]
  set east_strip [snap_up [expr {1.08 + 2 * 1.08 + $east_column}] 0.432]
  note [format "east strip %.1f um wide for the second pass-through stage" $east_strip]

  # Stack the index SRAMs in the column by the east strip, top-aligned
  # Every SRAM is R0 with its pins facing west into a channel. The index pair
  # takes the column nearest the drain, and the position SRAMs, whose write bus
  # is twice as wide, the four columns nearest the packer. The drain under the
  # SRAMs reads the position SRAMs at the foot of each channel, where their
  # read data pins sit, and the upper index SRAM down the length of its
  # channel. Origins sit on multiples of 0.432 um in x and 0.048 um in y, so
  # the M4 pins land on tracks.
  set channel 8.0
  set sram_width 16.72
  set x [snap_down [expr {$core_right - $east_strip - $sram_width}] 0.432]
  set y $core_top
  foreach name [sram_names u_stream.u_idx_buf.u_ram*] {
    set height [um [[[$block findInst $name] getMaster] getHeight]]
    set y [snap_down [expr {$y - $height}] 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    note [format "%s at %.3f %.3f R0" $name $x $y]
    set y [expr {$y - 2 * 2.16}]
  }

  # Place the position SRAMs in the four columns west of it, top-aligned
  set x [expr {$x - $channel - $sram_width}]
  foreach name [lsort -decreasing [sram_names u_stream.u_pos_buf.u_ram*]] {
    set height [um [[[$block findInst $name] getMaster] getHeight]]
    set x [snap_down $x 0.432]
    set y [snap_down [expr {$core_top - $height}] 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    note [format "%s at %.3f %.3f R0" $name $x $y]
    set x [expr {$x - $channel - $sram_width}]
  }
  set sram_west [expr {$x + $channel + $sram_width}]
}

# Keep a row halo around every SRAM and a soft keep-out over each pin channel
# The channels stay free for the SRAM input hold buffers, about five an input,
# which the soft blockage still lets the legalizer and repair place.
set halo 1.08
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x0 [expr {$x1 - round($channel * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Collect the file: its registers and clock gates, which carry its name, and
# the read selects that they feed up to the next registers
# The netlist names only registers by their unit, so the selects are found by
# their connections. The cone takes in the address decode too.
set file_cells {}
set pending [cells_matching u_vrf.*]
foreach inst $pending {
  dict set file_cells $inst 1
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      set master [$next getMaster]
      if {[dict exists $file_cells $next] || [$master isBlock] || [$master isSequential] ||
          [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        continue
      }
      dict set file_cells $next 1
      lappend pending $next
    }
  }
}
set file_cells [dict keys $file_cells]

# Size the pass-through columns by the west and east edges
# The columns span the pin rows of the bus, so each stage's wires run straight
# to their pins on M6.
set bus_bottom [snap_down [expr {$core_bottom + 0.15 * $core_height}] $row_height]
set bus_top [snap_up [expr {$core_top - 0.15 * $core_height}] $row_height]
set stage_area [cell_area [cells_matching u_pt.u_stage0.*]]
set column_width [expr {max(2.16, [snap_up [expr {$stage_area / 0.60 / ($bus_top - $bus_bottom)}] 0.054])}]
set column_gap 1.08
set west_column $column_width

# Widen the compact derivative's west column for the hold buffers of the bus inputs
# Its first layout (run m1) padded the 257 inputs with 770 BUFx2, three a bit,
# and filled a column of 2.16 um to 99%, so that its ECO found no room for more.
if {$arrangement eq "index_column"} {
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set padding [expr {3 * [llength [cells_matching u_pt.u_stage0.*]] * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set west_column [expr {max(2.16, [snap_up [expr {($stage_area + $padding) / 0.60 / ($bus_top - $bus_bottom)}] 0.054])}]
}

# Fence the file region in the centre of the logic west of the SRAMs
# Its side follows the file's own cell area, scan flops included, at 65%
# density, which leaves room for repair inside the fence. It sits a little
# above the middle, so that the packer on its east side stays near the SRAM
# enable pins at the top of the columns. Centred at 0.45 of the height, the
# packer's stall loop ran 320 um and missed by 78 ps at placement.
# Where the logic is too narrow to centre it, the fence keeps 2.16 um from the
# west pass-through column, room for the column's leaf clock buffers (BUFx16f,
# 1.19 um) beside their registers. With 1.08 um in run m2 they were legalized
# up to 40 um away, below or above the fence, and the column's registers were
# clocked 66 ps after the mean.
set file_area [cell_area $file_cells]
set file_side [snap_up [expr {sqrt($file_area / 0.65)}] 2.16]
set logic_west $core_left
set logic_east [expr {$sram_west - $channel}]
set file_left [snap_down [expr {($logic_west + $logic_east - $file_side) / 2}] 0.054]
set file_left [expr {max($file_left, [snap_up [expr {$core_left + $column_gap + $west_column + 2.16}] 0.054])}]
set file_right [expr {$file_left + $file_side}]
set file_bottom [snap_down [expr {$core_bottom + 0.52 * $core_height - $file_side / 2}] $row_height]
set file_top [expr {$file_bottom + $file_side}]
if {$file_right > $logic_east} {
  error [format "the file region of %.1f um does not fit in the %.1f um of logic west of the SRAM channels" \
    $file_side [expr {$logic_east - $logic_west}]]
}

proc make_fence {name type box cells} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  note [format "region %s %s %.3f %.3f %.3f %.3f, %d cells" $name $type $x0 $y0 $x1 $y1 [llength $cells]]
}

make_fence file_region EXCLUSIVE [list $file_left $file_bottom $file_right $file_top] $file_cells
note [format "file region %.1f x %.1f um for %.1f um2 of cells" $file_side $file_side $file_area]

# Abut the cull operand registers to the south side of the file region
set operand_cells [cells_matching {u_cull.operand[012]*}]
set operand_area [cell_area $operand_cells]
set operand_height [expr {max(4 * $row_height, [snap_up [expr {$operand_area / 0.65 / $file_side}] $row_height])}]
make_fence operand_region INCLUSIVE \
  [list $file_left [expr {$file_bottom - $operand_height}] $file_right $file_bottom] $operand_cells

# Put the pass-through stages in the columns by the west and east edges, with
# the second stage of the pass-through's reset synchronizer beside the east
# stage, whose valid it gates
make_fence passthrough_west INCLUSIVE \
  [list [expr {$core_left + $column_gap}] $bus_bottom [expr {$core_left + $column_gap + $west_column}] $bus_top] \
  [cells_matching u_pt.u_stage0.*]
make_fence passthrough_east INCLUSIVE \
  [list [expr {$core_right - $column_gap - $column_width}] $bus_bottom [expr {$core_right - $column_gap}] $bus_top] \
  [concat [cells_matching u_pt.u_stage1.*] [cells_matching u_pt.u_reset.u_sync.stage2*]]

# Place the pins by edge in a fixed order
# North and south pins are on M5 (scan on M7), east and west pins on M4, and the
# pass-through on M6. Every pin is 0.256 um long, which meets the area rule of
# M7, and sits on a track of its layer.

proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc place_edge {edge layer names start step} {
  set width [um [[[$::block getTech] findLayer $layer] getWidth]]
  set half 0.128
  set position $start
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {$::die_height - $half}]]}
      south {set location [list $position $half]}
      west {set location [list $half $position]}
      east {set location [list [expr {$::die_width - $half}] $position]}
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width [expr {2 * $half}]]
    } else {
      set size [list [expr {2 * $half}] $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Vertex port over the north-west, index port and clock over the file region
set vertex_pins [concat {vtx_valid vtx_ready vtx_cfg vtx_last} [bus_bits {vtx_data[*]}]]
set index_pins [concat {idx_valid idx_ready idx_last} [bus_bits {idx_data[*]}] {clk rst_n}]
set pitch 0.384
set vertex_start [expr {max($core_left + 2.0, $core_left + 0.25 * ($logic_east - $core_left) - 0.5 * $pitch * [llength $vertex_pins])}]
place_edge north M5 $vertex_pins [expr {[snap_down $vertex_start 0.048] + 0.012}] $pitch
set vertex_end [expr {$vertex_start + $pitch * [llength $vertex_pins]}]
set index_start [expr {max($vertex_end + $pitch, ($file_left + $file_right) / 2 - 0.5 * $pitch * [llength $index_pins])}]
set index_start [snap_up $index_start 0.048]
place_edge north M5 $index_pins [expr {$index_start + 0.012}] $pitch

# Triangle and status ports under the cull datapath
set triangle_pins [concat {tri_valid tri_ready} [bus_bits {tri_data[*]}] \
  {stat_idle stat_flush_done} [bus_bits {stat_error[*]}]]
set triangle_start [snap_down [expr {($file_left + $file_right) / 2 - 0.5 * $pitch * [llength $triangle_pins]}] 0.048]
place_edge south M5 $triangle_pins [expr {$triangle_start + 0.012}] $pitch

# Scan ports spread along the south edge, one chain's pair every sixteenth
set chain_step [expr {$core_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [snap_down [expr {$core_left + ($chain + 0.5) * $chain_step}] 0.064]
  place_edge south M7 [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$x + 0.016}] 0.256
}
place_edge south M7 {scan_en} [expr {[snap_down [expr {$file_right + 2.0}] 0.064] + 0.016}] 0

# Pass-through straight across on M6, bit 0 lowest and the valid on top
set bus_pins [concat {pt_in_valid} [bus_bits {pt_in_data[*]}]]
set out_pins [concat {pt_out_valid} [bus_bits {pt_out_data[*]}]]
set bus_step [snap_down [expr {($bus_top - $bus_bottom) / [llength $bus_pins]}] 0.064]
set bus_start [expr {[snap_up $bus_bottom 0.064] + 0.016}]
place_edge west M6 [concat [lrange $bus_pins 1 end] [lindex $bus_pins 0]] $bus_start $bus_step
place_edge east M6 [concat [lrange $out_pins 1 end] [lindex $out_pins 0]] $bus_start $bus_step

# AXI port and its clock on M4, write address on top
set axi_pins [concat {aclk aresetn axi_awvalid axi_awready} [bus_bits {axi_awaddr[*]}] [bus_bits {axi_awlen[*]}] \
  {axi_wvalid axi_wready axi_wlast} [bus_bits {axi_wstrb[*]}] [bus_bits {axi_wdata[*]}] \
  {axi_bvalid axi_bready} [bus_bits {axi_bresp[*]}]]
if {$arrangement eq "stacked"} {
  set axi_step 0.384
  set axi_top [snap_down [expr {($core_bottom + $core_top) / 2 + 0.5 * $axi_step * [llength $axi_pins]}] 0.048]
} else {
  # Put the AXI pins at the south end of the east edge, by the manager under the SRAMs
  # Two M4 tracks apart they span about 19 um, inside the strip of rows under
  # the index column.
  set axi_step 0.096
  set axi_top [snap_down [expr {$core_bottom + 1.0 + $axi_step * [llength $axi_pins]}] 0.048]
}
place_edge east M4 $axi_pins [expr {$axi_top + 0.012}] [expr {-$axi_step}]

# Check that every port has a pin and write the pin order for the GPU top
# Each line gives the edge, the layer, the offset in um along the edge (from
# the south-west corner) and the port.
set pin_order {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "port [$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $die_height - 0.5} {
    set edge north
    set offset $x
  } elseif {$y < 0.5} {
    set edge south
    set offset $x
  } elseif {$x < 0.5} {
    set edge west
    set offset $y
  } else {
    set edge east
    set offset $y
  }
  lappend pin_order [list $edge [[$box getTechLayer] getName] $offset [$bterm getName]]
}
set pin_file [open $results/vpc_top.pins w]
foreach pin [lsort -real -index 2 [lsort -index 0 $pin_order]] {
  puts $pin_file [format "%s %s %.3f %s" {*}$pin]
}
close $pin_file

close $report
write_db $results/floorplan.odb
write_def $results/floorplan.def
