set stage_corners {fast}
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

# EGRESS OUTPUTS ON THE ROUTED WIRES
# With the fast corner alone loaded, as sign-off times the forwarded clocks, each egress output whose hold
# against its forwarded clock lies under the aim gets delay cells in front of its pad driver, and one that lies
# more than a delay cell above it gives up cells, which its setup at the slow corner needs.
read_routed_parasitics $::env(OUT)_rc

proc chain_of {port_name} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[[$iterm getInst] findITerm c2p] getNet] getFirstOutput]
    }
  }
  error "balance: no pad found for $port_name"
}

# Fill is taken out and put back at the end, and the router follows the edits.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set added 0
set removed 0
foreach port [get_ports $forwarded_outputs] {
  set port_name [get_full_name $port]
  set driver [[chain_of $port_name] getInst]
  if {![string match forward_drive* [$driver getName]]} {
    puts "balance: $port_name has no balanced chain, left as it is"
    continue
  }
  set slack [get_property $port slack_min]
  set start $slack

  # Cells out while the hold stays over the aim
  while {1} {
    set last [[[$driver findITerm A] getNet] getFirstOutput]
    if {$last eq "NULL" || ![string match forward_hold* [[$last getInst] getName]]} {
      break
    }
    set cell [$last getInst]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    foreach object [list $driver $cell $input_net $output_net] {
      $object setDoNotTouch 0
    }
    [$driver findITerm A] connect $input_net
    set trial [get_property $port slack_min]
    if {$trial < $balance_hold_aim + $balance_hold_band} {
      [$driver findITerm A] connect $output_net
      foreach object [list $driver $cell $input_net $output_net] {
        $object setDoNotTouch 1
      }
      break
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    $driver setDoNotTouch 1
    $input_net setDoNotTouch 1
    set slack $trial
    incr removed
  }

  # Cells in until the hold reaches the aim
  set cells 0
  while {$slack < $balance_hold_aim} {
    if {$cells >= 8} {
      error [format "balance: %s still misses its aim by %.3f ns after %d delay cells" $port_name \
        [expr {$balance_hold_aim - $slack}] $cells]
    }
    set cell [expr {$balance_hold_aim - $slack > $forward_short_delay ? $forward_delay_cell : $forward_short_cell}]
    $driver setDoNotTouch 0
    [[$driver findITerm A] getNet] setDoNotTouch 0
    set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] \
      -buffer_name forward_hold -net_name forward_hold]]]
    $inst setDoNotTouch 1
    foreach pin {A X} {
      [[$inst findITerm $pin] getNet] setDoNotTouch 1
    }
    $driver setDoNotTouch 1
    incr cells
    incr added
    set slack [get_property $port slack_min]
  }
  puts [format "balance: %s hold %.3f ns routed, %.3f ns now" $port_name $start $slack]
}
puts "balance: $added delay cells added and $removed removed"

# PLACE AND ROUTE WHAT CHANGED
# Cells that stand keep their places, and the nets of new or removed cells are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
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
foreach port [get_ports $forwarded_outputs] {
  set net [[[chain_of [get_full_name $port]] getInst] findITerm A]
  set net [$net getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "balance: [dict size $touched] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set_thread_count $::env(THREADS)
check_antennas

filler_placement $fill_cells
global_connect
check_placement -verbose
read_routed_parasitics $::env(OUT)_rc
foreach port [get_ports $forwarded_outputs] {
  puts [format "balance: %s hold %.3f ns after routing" [get_full_name $port] [get_property $port slack_min]]
}

write_stage
