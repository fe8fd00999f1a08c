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

# VIOLATIONS ON THE ROUTED WIRES
# A release may ask for more hold slack than the routed wires left (eco_hold_trigger), since sign-off's
# extraction and clock arrivals give some paths a few hundredths of a nanosecond less than this session.
read_routed_parasitics $::env(OUT)_before_rc
report_stage_timing eco_before
set violations $eco_repair_design
foreach corner [sta::corners] {
  if {[sta::worst_slack_scene $corner max] < $eco_setup_margin || [sta::worst_slack_scene $corner min] < $eco_hold_trigger} {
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
if {$eco_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin
if {$eco_hold_margin eq ""} {
  set eco_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# HOLD CELLS GIVEN BACK
# A release may take delay cells off the ends of paths whose setup lies under eco_setup_aim, one at a time from
# the end, while the hold at every corner stays a band over the margin. Earlier repairs, which saw estimated wires,
# put more on some port paths than the routed wires need.
proc worst_hold {pin} {
  set worst Inf
  foreach corner [sta::corners] {
    foreach path [find_timing_paths -path_delay min -to $pin -corner [$corner name]] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set rewired {}
if {$eco_setup_aim ne ""} {
  set given_back 0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_aim -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set endpoint [$block findITerm [get_full_name $pin]]
    if {$endpoint eq "NULL"} {
      continue
    }
    while {1} {
      set net [$endpoint getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set cell [$driver getInst]
      if {![string match hold* [$cell getName]] || [$cell isDoNotTouch]} {
        break
      }
      set input_net [[$cell findITerm A] getNet]
      $endpoint connect $input_net
      if {[worst_hold $pin] < $eco_hold_margin + $eco_give_back_band} {
        $endpoint connect $net
        break
      }
      set locked [lsearch -all -inline -not -exact $locked $cell]
      set rewired [lsearch -all -inline -not -exact $rewired $net]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      lappend rewired $input_net
      incr given_back
    }
  }
  puts "eco: $given_back hold cells taken off paths with setup under $eco_setup_aim ns"
}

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
foreach net $rewired {
  dict set touched [$net getName] $net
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
