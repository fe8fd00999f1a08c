source [file join [file dirname [info script]] common.tcl]

# Every wire but those of the touched nets is special wiring here (flow/eco2_hold.py), so the router routes
# those nets alone around fixed shapes.
read_def $::env(IN).def

# ROUTE
# The held wires leave the global router one short edge of Metal3 at most, which the detailed router settles.
set_routing_layers -signal $eco2_layer_min-$eco2_layer_max
global_route -allow_congestion -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $eco2_layer_min \
  -top_routing_layer $eco2_layer_max -verbose 1
set_thread_count $::env(THREADS)
check_antennas
write_def $::env(OUT).def
