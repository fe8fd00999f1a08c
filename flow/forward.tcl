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

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing forward

write_stage
