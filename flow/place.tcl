source [file join [file dirname [info script]] common.tcl]
read_stage
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Placement leaves the netlist as it is until the scan chains are stitched,
# since timing-driven placement would buffer the nets that the stitch traces.
global_placement -routability_driven -density $place_density \
  -pad_left $place_cell_padding -pad_right $place_cell_padding

write_stage
