source [file join [file dirname [info script]] common.tcl]
read_stage
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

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

write_verilog $::env(OUT).v
write_stage
