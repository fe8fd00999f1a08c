source [file join [file dirname [info script]] common.tcl]
read_stage
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# SPARE CELLS
# The chains are stitched by now, so the spares stay off them, and the repair below leaves them alone.
if {[info exists spare_cells] && [llength $spare_cells] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
}

# REPAIR
# Slew, capacitance and fanout repair also builds the buffer tree of the scan
# enable, which reaches every flop.
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# A release that sets spare_hold keeps its spares where this legalization put them: later legalizations take them
# as fixed and move only the cells about them.
if {[info exists spare_hold] && $spare_hold && [info exists spare_cells] && [llength $spare_cells] > 0} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "dplace: $held spare cells held in place"
}

# Bond pads, corners and pad fillers carry no logic and have no Verilog model,
# so the netlist for equivalence and simulation leaves them out.
set passive_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [$master getName]]} {
      lappend passive_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $passive_cells $::env(OUT).v
write_stage
