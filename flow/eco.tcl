set stage_corners {slow fast}
set stage_signoff_libs 1
source [file join [file dirname [info script]] common.tcl]
set flow_dir [file dirname [info script]]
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

# CLOCK-PATH SLEW
# The stage's own extraction reads 2 ohm cuts and one capacitance for both corners, which put the slew at the end
# of a long SRAM tap wire 0.11 ns under what sign-off reads. The clock pins are therefore judged in a session of
# their own on the wires extracted as sign-off extracts them (flow/clock_slew.tcl). Each net with pins over the
# target gets a repeater halfway between its driver and those pins, which it then drives.
proc clock_slew_pins {base} {
  write_def $base.def
  exec env THREADS=$::env(THREADS) DEF=$base.def SDC=$::env(FLOW_SDC) OUT=$base \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit [file join $::flow_dir clock_slew.tcl] \
    >& $base.log
  file delete $base.def
  set file [open $base.txt]
  set pins [lmap line [split [string trim [read $file]] "\n"] { split $line }]
  close $file
  return $pins
}

proc clock_slew_worst {pins} {
  set worst {"" 0.0 ""}
  foreach pin $pins {
    if {[lindex $pin 1] > [lindex $worst 1]} {
      set worst $pin
    }
  }
  return $worst
}

set slow_clock_pins {}
if {$eco_clock_slew_target ne ""} {
  set clock_pins [clock_slew_pins $::env(OUT)_clock_slew_before]
  lassign [clock_slew_worst $clock_pins] pin slew
  puts [format "eco: clock-path slew at sign-off's extraction, slow corner: %d pins, worst %.4f ns at %s" \
    [llength $clock_pins] $slew $pin]
  foreach pin $clock_pins {
    if {[lindex $pin 1] > $eco_clock_slew_target} {
      lappend slow_clock_pins $pin
      puts "eco: clock pin over $eco_clock_slew_target ns: $pin"
    }
  }
}

if {$violations == 0 && [llength $slow_clock_pins] == 0} {
  puts "eco: no setup violation, no hold slack below $eco_hold_trigger ns and no clock pin over the slew target on the\
    routed database, nothing to change"
  write_stage
  exit
}

# EDITS
# Cells that stand now are locked, so that legalization moves only what the
# repair adds or resizes. Fill is taken out first and put back at the end.
remove_fillers
set before [dict create]
set rewired {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# CLOCK REPEATERS
set repeated [dict create]
foreach pin $slow_clock_pins {
  lassign $pin name slew net_name
  dict lappend repeated $net_name [$block findITerm $name]
}
set repeaters 0
dict for {net_name iterms} $repeated {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: clock net $net_name has no driving cell"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {round(($driver_x + $sum_x / [llength $iterms]) / 2.0)}]
  set y [expr {round(($driver_y + $sum_y / [llength $iterms]) / 2.0)}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_repeater] eco_clock_repeater_$repeaters]
  set repeated_net [odb::dbNet_create $block ${net_name}_repeated]
  $repeated_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $repeated_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $repeated_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "eco: repeater %s on %s at (%.1f, %.1f) um, driving %d pins" [$cell getName] $net_name [um $x] [um $y] \
    [llength $iterms]]
  lappend rewired $net
  incr repeaters
}

if {$violations} {
  if {$eco_repair_design} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  if {$eco_hold_margin eq ""} {
    set eco_hold_margin $hold_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
}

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

if {$violations && $eco_setup_aim ne ""} {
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
if {$eco_clock_slew_target ne ""} {
  set clock_pins [clock_slew_pins $::env(OUT)_clock_slew]
  lassign [clock_slew_worst $clock_pins] pin slew
  puts [format "eco: clock-path slew at sign-off's extraction after the ECO, slow corner: %d pins, worst %.4f ns at %s" \
    [llength $clock_pins] $slew $pin]
}

write_stage
