# Timing settings of the clock tree and routing stages

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Read SS for setup and FF for hold, or the one corner that a report names
# RVT and LVT cells come first, then the SRAMs. The SRAM views are typical
# only, so the same view goes into every corner.
if {![info exists timing_corners]} {
  set timing_corners {SS FF}
}
define_corners {*}[string tolower $timing_corners]
foreach suffix $timing_corners {
  set corner [string tolower $suffix]
  foreach vt {RVT LVT} {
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

  # Ask the vertex and index inputs for 10 ps more hold than the constraints do
  # Sign-off picks the register that the port budgets count from one corner at
  # a time. Its pick came up to 6 ps later than the one of this session, and an
  # index input that met hold here missed there by 0.7 ps. The pass-through
  # inputs are left out, because their column by the west edge has no room for
  # the hold cells that the margin asks.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set inputs [get_ports {vtx_valid vtx_cfg vtx_last vtx_data* idx_valid idx_last idx_data*}]
    set_input_delay {*}[at_mean_arrival clk] -min -10 $inputs
  }

  set_mode shift
  read_checked_sdc $::env(SHIFT_SDC_FILE)
  if {![info exists ::shift_scenes]} {
    foreach suffix $::timing_corners {
      set libraries [lmap library [get_libs [list *_${suffix}_* fakeram*]] {get_name $library}]
      define_scene shift_[string tolower $suffix] -mode shift -liberty $libraries
      lappend ::shift_scenes shift_[string tolower $suffix]
    }
  }
  set_mode func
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
