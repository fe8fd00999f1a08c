set stage_corners {fast}
source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_repair_constraints
estimate_parasitics -placement

# EGRESS OUTPUT HOLD
# The egress outputs are timed against their forwarded clock at the pins. With
# the fast corner alone loaded, each output gets delay cells in front of its pad
# until its hold slack reaches the margin. The setup side keeps over a
# nanosecond at the slow corner.
set added 0
set balanced {}
foreach port [get_ports $forwarded_outputs] {
  set port_name [get_full_name $port]
  set pad_pin ""
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_pin "[[$iterm getInst] getName]/c2p"
    }
  }
  if {$pad_pin eq ""} {
    error "forward: no pad found for $port_name"
  }
  set slack [get_property $port slack_min]
  set cells 0
  if {$slack < $forward_hold_margin} {
    # A strong buffer keeps driving the pad, so that the delay cells do not
    # slow its edge. The last cell is a short one where little is missing.
    set driver [insert_buffer -buffer_cell $forward_pad_driver -load_pins [get_pins $pad_pin] \
      -buffer_name forward_drive -net_name forward_drive]
    lappend balanced [get_full_name $driver]
    set driver_input [get_pins [get_full_name $driver]/A]
    estimate_parasitics -placement
    set slack [get_property $port slack_min]
  }
  while {$slack < $forward_hold_margin} {
    if {$cells >= 16} {
      error [format "forward: %s still misses hold by %.3f ns after %d delay cells" $port_name $slack $cells]
    }
    set cell [expr {$forward_hold_margin - $slack > $forward_short_delay ? $forward_delay_cell : $forward_short_cell}]
    lappend balanced [get_full_name [insert_buffer -buffer_cell $cell -load_pins $driver_input \
      -buffer_name forward_hold -net_name forward_hold]]
    incr cells
    estimate_parasitics -placement
    set slack [get_property $port slack_min]
  }
  incr added $cells
  puts [format "forward: %s hold slack %.3f ns with %d delay cells" $port_name $slack $cells]
}
puts "forward: $added delay cells in all"

# Later repairs see both corners and would resize or remove these cells.
foreach name $balanced {
  [$block findInst $name] setDoNotTouch 1
}

# A release may also keep each balanced output as it is, from its register to its pad, since a buffer or a new
# size that a later repair gives any cell or wire on the way changes the output's hold against its forwarded clock.
if {$forward_keep_paths} {
  set kept 0
  foreach port [get_ports $forwarded_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set net [[[$iterm getInst] findITerm c2p] getNet]
      }
    }
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept
      set inst [[$net getFirstOutput] getInst]
      $inst setDoNotTouch 1
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        break
      }
      set input [expr {[string match sg13g2_mux2* $master] ? "A0" : "A"}]
      set net [[$inst findITerm $input] getNet]
    }
  }
  puts "forward: $kept nets from the egress output registers to their pads kept as they are"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing forward

write_stage
