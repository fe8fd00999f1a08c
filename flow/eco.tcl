set stage_corners {slow fast}
set stage_signoff_libs 1
source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set_dont_use $dont_use_cells
read_repair_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTED PARASITICS
# The session's own extraction reads the cut resistances that setRC.tcl leaves in the database (2 ohms against the
# LEF's 20) and gives both corners one capacitance. A release may have the wires extracted as sign-off does instead
# (eco_signoff_timing): by the open extractor on a DEF of the session, with the LEF's cuts, and read at each corner
# with that corner's capacitance factor.
proc read_routed_parasitics {base} {
  if {![llength $::eco_signoff_timing]} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
    return
  }
  write_def $base.def
  set script [open $base.tcl w]
  foreach lef [concat [list $::tech_lef] $::lef_files] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $base.def]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::rcx_rules]
  puts $script [list write_spef $base.spef]
  close $script
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $base.tcl >& $base.log

  set file [open $base.spef]
  set text [read $file]
  close $file
  regexp {\*C_UNIT ([0-9.eE+-]+) (\w+)} $text -> unit_value unit_name
  foreach corner [sta::corners] {
    set name [$corner name]
    set scaled [expr {$unit_value * [dict get $::eco_signoff_timing $name]}]
    set file [open $base.$name.spef w]
    puts -nonewline $file [regsub {\*C_UNIT [^\n]*} $text "*C_UNIT $scaled $unit_name"]
    close $file
    read_spef -corner $name $base.$name.spef
    file delete $base.$name.spef
  }
  file delete $base.def
}

# VIOLATIONS ON THE ROUTED WIRES
# A release may ask for more hold slack than the routed wires left (eco_hold_trigger), since sign-off's
# extraction and clock arrivals give some paths a few hundredths of a nanosecond less than this session.
read_routed_parasitics $::env(OUT)_before_rc
report_stage_timing eco_before
set violations 0
foreach corner [sta::corners] {
  if {[sta::worst_slack_scene $corner max] < 0 || [sta::worst_slack_scene $corner min] < $eco_hold_trigger} {
    incr violations
  }
}
if {$violations == 0} {
  puts "eco: no setup violation and no hold slack below $eco_hold_trigger ns on the routed database, nothing to change"
  write_stage
  exit
}

# EDITS
# Cells that stand now are locked, so that legalization moves only what the
# repair adds or resizes. Fill is taken out first and put back at the end.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
if {$eco_hold_margin eq ""} {
  set eco_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# WIRES OF THE TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set_thread_count $::env(THREADS)
check_antennas
if {$antenna_repair_routed} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
  set_thread_count $::env(THREADS)
  check_antennas
}

filler_placement $fill_cells
global_connect
check_placement -verbose
read_routed_parasitics $::env(OUT)_rc
report_stage_timing eco

write_stage
