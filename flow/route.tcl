set stage_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set_dont_use $dont_use_cells
read_repair_constraints
set block [ord::get_db_block]

# GLOBAL ROUTE
# Metal2 and Metal3 carry most of the pin access, and crowding them slows the
# detailed router, so they keep more capacity in reserve than the layers above.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(OUT)_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON GLOBAL ROUTES
# Wires at global route read worse than the placement estimate, so setup and
# hold are repaired once more, then the touched nets are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set_thread_count $::env(THREADS)
check_antennas

# ANTENNAS ON THE ROUTED WIRES
# The repair above judges global routes. Where routed wires put a net past the
# margin, it gets diodes or bridges, and the router finishes what changed.
if {$antenna_repair_routed} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
  set_thread_count $::env(THREADS)
  check_antennas
}

# FILL
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage
