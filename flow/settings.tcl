# Timing and routing settings shared by the placement stages

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner: RVT and LVT cells, then the SRAMs
foreach vt {RVT LVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Keep repair to cells that the kit routes well and that have scan twins
# The fractional drives crowd the pins, DFFHQx4 has no scan twin, and new
# clock gates or latches would change the test logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Estimate wires with the kit's layer values
source $platform/setRC.tcl

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to power
set_routing_layers -signal M2-M7 -clock M4-M7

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

# Read the constraints, and stop on any object that they name and the netlist lacks
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*WARNING.* not found.*$} $messages]
  if {[llength $missing] > 0} {
    error "the constraints name objects that the netlist lacks: [lindex $missing 0]"
  }
}
