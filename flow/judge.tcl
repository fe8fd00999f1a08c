source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]

# STANDARD-CELL DENSITY
# Cell area over the rows outside the macros' halos, which cut_rows has already taken out.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
puts [format "judge: %d cells, %.0f um2 on %.0f um2 of rows, standard-cell density %.1f%%" \
  $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# PLACED TIMING
# Sign-off's functional constraints at the slow corner: derates, uncertainty and the case analysis of the mode.
proc judge_timing {label} {
  puts [format "judge: %s slow func setup WNS %.3f ns TNS %.1f ns" $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {fanout cap slew}
}
read_sdc $::env(MODE_SDC)
if {[info exists ::env(PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
judge_timing placed

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(OUT)_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
judge_timing global_route

# CONGESTION MAP
# The report's overflowing cells of the routing grid, counted on a grid of 100 um, north at the top.
set step 100.0
set die [$block getDieArea]
set columns [expr {int(ceil([um [$die xMax]] / $step))}]
set lines [expr {int(ceil([um [$die yMax]] / $step))}]
set counts [dict create]
set report [open $::env(OUT)_congestion.rpt]
set total 0
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    dict incr counts "[expr {int($x / $step)}] [expr {int($y / $step)}]"
    incr total
  }
}
close $report
puts "judge: $total overflowing routing cells, by 100 um square (. none, digits up to 9, * more)"
for {set row [expr {$lines - 1}]} {$row >= 0} {incr row -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set count [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]
    append text [expr {$count == 0 ? "." : ($count > 9 ? "*" : $count)}]
  }
  puts "judge: $text"
}
