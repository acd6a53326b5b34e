# Timing settings of the clock tree and routing stages

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Read SS for setup and FF for hold, or the one corner that a report names
# The cells of each Vt that the build uses come first, then the SRAMs. The
# SRAM views are typical only, so the same view goes into every corner.
if {![info exists timing_corners]} {
  set timing_corners {SS FF}
}
define_corners {*}[string tolower $timing_corners]
foreach suffix $timing_corners {
  set corner [string tolower $suffix]
  foreach vt $::env(LAYOUT_VTS) {
    foreach library [list \
        asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Keep repair to the cells that placement used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Offer the delay cells that HOLD_CELLS names to hold repair alone
# The bar above keeps them out of every other repair.
proc with_hold_cells {script} {
  set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  uplevel 1 $script
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

# Estimate wires with the kit's layer values, and clock wires as M5
# The kit's clock value assumes thin layers, about 51 ohm/um against 19 on
# M5, where the trunks are routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to power
set_routing_layers -signal M2-M7 -clock M4-M7

# Read one constraints file, and stop on any object that it names and the netlist lacks
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*WARNING.* not found.*$} $messages]
  if {[llength $missing] > 0} {
    error "$file names objects that the netlist lacks: [lindex $missing 0]"
  }
}

# Time the functional mode, and scan shift too unless a report names one corner
# Scan shift keeps a hold check from rst_n and aresetn, which the functional
# constraints leave out, so repair has to see both modes. Each mode is timed
# at every corner read above.
proc read_constraints {} {
  set_mode func
  read_checked_sdc $::env(SDC_FILE)
  if {[llength $::timing_corners] == 1 || ![info exists ::env(SHIFT_SDC_FILE)]} {
    return
  }

  count_hold_from_fast_mean ff
  set_mode shift
  read_checked_sdc $::env(SHIFT_SDC_FILE)
  if {![info exists ::shift_scenes]} {
    foreach suffix $::timing_corners {
      set libraries [lmap library [get_libs [list *_${suffix}_* fakeram*]] {get_name $library}]
      define_scene shift_[string tolower $suffix] -mode shift -liberty $libraries
      lappend ::shift_scenes shift_[string tolower $suffix]
    }
  }
  count_hold_from_fast_mean shift_ff
  set_mode func
}

# Clock arrival of each register of a clock at one scene, from the constraints' helper
# The helper has two forms, one for the router and one for the timer alone.
proc scene_clock_arrivals {clock scene} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set found [::clock_arrival::sinks $clock]
  } elseif {[info commands ::clock_arrival::measure] ne ""} {
    set found {}
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
      dict for {corner time} $corners {
        dict set found $corner $pin $time
      }
    }
  } else {
    error "the constraints' clock-arrival helper is not loaded"
  }
  if {![dict exists $found $scene]} {
    error "no clock arrival of $clock at $scene"
  }
  return [dict get $found $scene]
}

# Count the hold budgets of the inputs from the register nearest the FF mean
# The constraints count every budget from the register whose clock arrives
# nearest the mean, and with SS and FF loaded at once that register is a
# compromise between both corners. In run r7 it arrived 12.5 ps before the
# FF mean, so hold repair padded every input for 12.5 ps that sign-off, which
# picks the register one corner at a time, did not ask for. Each input's
# -min delay, which is 0 in both modes, is set again from the register that
# sign-off picks at FF. Setup keeps the compromise, which the ports' setup
# slack absorbs.
proc count_hold_from_fast_mean {scene} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  foreach clock {clk aclk} {
    set arrivals [scene_clock_arrivals $clock $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set reference($clock) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }

  set fabric_flops [lmap cell [all_registers -clock aclk -cells] {get_full_name $cell}]
  set clk_inputs [get_ports -filter "direction == input" {vtx_* idx_* tri_* pt_in_*}]
  set aclk_inputs [get_ports -filter "direction == input" axi_*]
  if {[string match shift* $scene]} {
    lappend clk_inputs {*}[get_ports {rst_n scan_en}]
    lappend aclk_inputs [get_ports aresetn]
    foreach port [get_ports scan_in*] {
      set clock clk
      foreach pin [get_fanout -from $port -flat -endpoints_only] {
        if {[get_full_name [$pin instance]] in $fabric_flops} {
          set clock aclk
        }
      }
      lappend [expr {$clock eq "clk" ? "clk_inputs" : "aclk_inputs"}] $port
    }
  }
  set_input_delay -clock clk -reference_pin $reference(clk) -min 0 $clk_inputs
  set_input_delay -clock aclk -reference_pin $reference(aclk) -min 0 $aclk_inputs
  puts "hold budgets at $scene count from [sta::get_full_name $reference(clk)] and [sta::get_full_name $reference(aclk)]"
}

# Stop on any cell whose supply pins are open
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has its supply pin [[$iterm getMTerm] getName] open"
      }
    }
  }
}
