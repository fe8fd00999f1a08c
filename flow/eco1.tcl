set stage_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set_dont_use $dont_use_cells
read_repair_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# START STATE
# Every cell of the release database is recorded, and locked once the patch is in, so that only new and resized
# cells move. Fill comes out first and goes back at the end.
remove_fillers
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
global_route -start_incremental

set plan {}
set plan_file [open $::env(ECO_PLAN)]
foreach line [split [read $plan_file] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend plan $line
  }
}
close $plan_file

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

# The database writes brackets in names with a backslash; the plan and the chain report write them plain.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# The net on an output pin, made when the pin has none
proc output_net {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net_name [db_name "${inst_name}_$pin"]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $net
  }
  return $net
}

# An old source whose cell the flow replaced (sized, cloned or buffered) is found by its net's name.
proc source_net {origin} {
  lassign $origin kind name pin net_name
  if {$kind eq "old" && [$::block findInst [db_name $name]] eq "NULL"} {
    set net [$::block findNet [db_name $net_name]]
    if {$net_name eq "" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "eco: neither the cell $name nor its net $net_name is in the database"
    }
    return $net
  }
  if {$kind in {old new}} {
    return [output_net $name $pin]
  }
  error "eco: a source [join $origin] that the layout cannot take"
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# REMOVED REGISTERS
# A removed register leaves its scan chain: what its output fed is joined to its scan input. The gates of the
# plan's old cones are not removed by name, since the flow has sized, cloned and buffered them: whatever logic
# is left without a load once the new cones are connected is swept below.
set removed_registers {}
set removed_cells {}
foreach line $plan {
  if {[lindex $line 0] ne "remove"} continue
  set inst [$block findInst [db_name [lindex $line 1]]]
  if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  lappend removed_registers [list [lindex $line 1] [[$inst findITerm Q] getNet] [[$inst findITerm SCD] getNet]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}
# Removed registers can follow each other in a chain, so the scan input is followed back past them.
set scan_source [dict create]
foreach removed $removed_registers {
  lassign $removed name q_net scan_net
  dict set scan_source [$q_net getName] $scan_net
}
foreach removed $removed_registers {
  lassign $removed name q_net scan_net
  while {[dict exists $scan_source [$scan_net getName]]} {
    set scan_net [dict get $scan_source [$scan_net getName]]
  }
  foreach iterm [$q_net getITerms] {
    connect_pin $iterm $scan_net
  }
}

# ADDED CELLS
set added {}
set added_registers {}
foreach line $plan {
  if {[lindex $line 0] ne "add"} continue
  lassign $line command name master_name
  set register [dict exists $scan_twin $master_name]
  if {$register} {
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
  if {$register} {
    lappend added_registers $name
  }
}

# CONNECTIONS
# A new register's clock, reset and scan pins come from its sibling below, not from the roots of those trees.
foreach line $plan {
  set command [lindex $line 0]
  if {$command ni {connect reconnect}} continue
  set name [lindex $line 1]
  set pin [lindex $line 2]
  if {$command eq "connect" && [lsearch -exact $added_registers $name] >= 0 && $pin in {CLK RESET_B}} continue
  connect_pin [find_iterm $name $pin] [source_net [lrange $line 3 end]]
}

# SCAN CHAINS
# The chains are read from the report of the scan stitch; each new register follows its sibling.
set chain_file [open $::env(SCAN_CHAIN_REPORT)]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
array set chain_elements {}
array set chain_header {}
foreach line $chain_lines {
  switch [lindex $line 0] {
    chain {
      set chain_header([lindex $line 1]) $line
      set chain_elements([lindex $line 1]) {}
    }
    element {
      lappend chain_elements([lindex $line 1]) [lrange $line 3 end]
    }
  }
}
set removed_names {}
foreach removed $removed_registers {
  lappend removed_names [lindex $removed 0]
}
foreach chain [array names chain_elements] {
  set kept_elements {}
  foreach element $chain_elements($chain) {
    if {[lindex $element 1] ni $removed_names} {
      lappend kept_elements $element
    }
  }
  set chain_elements($chain) $kept_elements
}

proc chain_position {name} {
  foreach chain [array names ::chain_elements] {
    set index 0
    foreach element $::chain_elements($chain) {
      if {[lindex $element 1] eq $name} {
        return [list $chain $index]
      }
      incr index
    }
  }
  return {}
}

# The pin through which the element after a position takes its scan data
proc scan_input_pin {chain index} {
  set elements $::chain_elements($chain)
  if {$index + 1 >= [llength $elements]} {
    set mux [lindex $::chain_header($chain) [expr {[lsearch -exact $::chain_header($chain) mux] + 1}]]
    lassign [split $mux /] inst pin
    return [find_iterm $inst $pin]
  }
  lassign [lindex $elements [expr {$index + 1}]] kind name
  return [find_iterm $name [expr {$kind eq "flop" ? "SCD" : "D"}]]
}

set siblings [dict create]
foreach line $plan {
  if {[lindex $line 0] eq "sibling"} {
    dict set siblings [lindex $line 1] [lindex $line 2]
  }
}
set waiting $added_registers
while {[llength $waiting]} {
  set still {}
  foreach name $waiting {
    set sibling [dict get $siblings $name]
    set position [chain_position $sibling]
    if {$position eq {}} {
      lappend still $name
      continue
    }
    lassign $position chain index
    set sibling_inst [find_inst $sibling]
    connect_pin [find_iterm $name RESET_B] [[$sibling_inst findITerm RESET_B] getNet]
    connect_pin [find_iterm $name SCE] [[$sibling_inst findITerm SCE] getNet]
    set next_pin [scan_input_pin $chain $index]
    connect_pin [find_iterm $name SCD] [$next_pin getNet]
    connect_pin $next_pin [output_net $name Q]
    set clock_source [lindex [lindex $chain_elements($chain) $index] 2]
    set chain_elements($chain) [linsert $chain_elements($chain) [expr {$index + 1}] [list flop $name $clock_source]]
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: no chain position for [join $still]"
  }
  set waiting $still
}

# DEAD LOGIC
# A cell whose outputs reach no load goes, and with it antenna diodes on nets that lose their driver. Registers,
# macros, pads, clock gates and cells kept by dont_touch stay.
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $::antenna_cell} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 0
    }
  }
  return 1
}

set swept 0
set queue [dict keys $touched_nets]
while {[llength $queue]} {
  set drivers {}
  foreach name $queue {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  set queue {}
  foreach inst_name [lsort -unique $drivers] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![sweepable $inst] || ![is_dead $inst]} continue
    set diodes {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      touch $pin_net
      lappend queue [$pin_net getName]
      if {[$pin isOutputSignal]} {
        foreach other [$pin_net getITerms] {
          if {[[[$other getInst] getMaster] getName] eq $::antenna_cell} {
            lappend diodes [[$other getInst] getName]
          }
        }
      }
    }
    lappend removed_cells $inst_name
    odb::dbInst_destroy $inst
    foreach diode [lsort -unique $diodes] {
      lappend removed_cells $diode
      odb::dbInst_destroy [$block findInst $diode]
    }
    incr swept
  }
  set queue [lsort -unique $queue]
}
puts "eco: $swept cells of the old logic swept"

# The removed cells are the exceptions of the sign-off's frozen placement.
set removed_file [open $::env(OUT)_removed.toml w]
puts $removed_file "# Cells of release 1.0's final layout that the release 1.1 ECO removes, written by flow/eco1.tcl"
puts $removed_file "\[frozen\]"
puts $removed_file "except = \["
foreach name [lsort $removed_cells] {
  puts $removed_file "  \"[string map {\\ \\\\} $name]\","
}
puts $removed_file "\]"
puts $removed_file "reason = \"the old logic of the changed registers' input cones, and the registers that release 1.1 drops\""
close $removed_file

# DANGLING NETS
# Every net that lost its driver must have lost its loads too.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 0} continue
  if {$drivers == 0 && $loads > 0} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    error "eco: net $name has loads and no driver: [join $pins]"
  }
  if {$drivers == 0 && $loads == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# FIRST PLACES
# New registers start at their sibling, new gates at the mean of the placed cells they connect to.
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach name $added_registers {
  set sibling_inst [find_inst [dict get $siblings $name]]
  lassign [$sibling_inst getLocation] x y
  place_at [find_inst $name] $x $y
}
set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
    } else {
      place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

# CLOCK LEAVES
# A new register joins its sibling's leaf while that has room under the fanout limit. The rest get new leaf cells
# like the sibling's, on the same parent net, one for each group of up to eight registers by place.
set leaf_limit $cts_cluster_size
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The nets DEPTH buffer or inverter levels below a clock net
proc nets_below {net depth} {
  if {$depth == 0} {
    return [list $net]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    set inst [$iterm getInst]
    if {![string match {sg13g2_inv_*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [concat $found [nets_below [$output getNet] [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}

set leaf_groups [dict create]
foreach name $added_registers {
  set root [dict get $siblings $name]
  while {[dict exists $siblings $root]} {
    set root [dict get $siblings $root]
  }
  set leaf [[[find_inst $root] findITerm CLK] getNet]
  if {[sink_count $leaf] < $leaf_limit} {
    connect_pin [find_iterm $name CLK] $leaf
  } else {
    dict lappend leaf_groups [$leaf getName] $name
  }
}
set new_leaves 0
dict for {leaf_name names} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  set driver [[$leaf getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[find_inst $a] getLocation] 0] - [lindex [[find_inst $b] getLocation] 0]}
  }}} $names]
  for {set first 0} {$first < [llength $ordered]} {incr first $leaf_limit} {
    set group [lrange $ordered $first [expr {$first + $leaf_limit - 1}]]
    set sum_x 0
    set sum_y 0
    foreach name $group {
      lassign [[find_inst $name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]

    # The leaf hangs on the parent net, or on the nearest net of the parent's level that has room: up to four
    # levels above, the tree is searched down again to that level.
    set chosen ""
    set best_distance 1e18
    set level_nets [list $parent]
    set upper $parent
    for {set up 1} {$up <= 4} {incr up} {
      set upper_input [[[$upper getFirstOutput] getInst] findITerm A]
      if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} break
      set upper [$upper_input getNet]
      set level_nets [concat $level_nets [nets_below $upper $up]]
    }
    foreach candidate $level_nets {
      if {[sink_count $candidate] >= $leaf_limit} continue
      lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set chosen $candidate
      }
    }
    if {$chosen eq ""} {
      error "eco: no clock net at the level of [$parent getName] has room for another leaf"
    }
    set leaf_inst [odb::dbInst_create $block [$driver getMaster] "eco1_clock_leaf_$new_leaves"]
    set leaf_net [odb::dbNet_create $block "eco1_clock_net_$new_leaves"]
    $leaf_net setSigType CLOCK
    [$leaf_inst findITerm A] connect $chosen
    touch $chosen
    [$leaf_inst findITerm Y] connect $leaf_net
    touch $leaf_net
    foreach name $group {
      connect_pin [find_iterm $name CLK] $leaf_net
    }
    place_at $leaf_inst $center_x $center_y
    lappend added $leaf_inst
    incr new_leaves
  }
}
puts "eco: $new_leaves new clock leaf cells"

global_connect

# PATCH CHECK
# Every pin of a new cell is connected, supplies aside, and no net is left without a driver.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# PLACEMENT
# Cells of the release database keep their masters and places. The new cells are spread among them from their
# first places.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
  }
}
set eco_place_density 0.75
global_placement -incremental -density $eco_place_density
detailed_placement
check_placement -verbose

# Only the touched nets may be buffered here, for the fanout and slew of the new connections. Timing is repaired
# in the next stage on extracted wires, since placement estimates misjudge the release's routed clock trees.
set untouched_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
foreach net $untouched_nets {
  $net setDoNotTouch 0
}

# WIRES OF THE TOUCHED NETS
# Nets whose pins changed, and nets on every new or moved cell, lose their wires and are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start_status $name] status dont_touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $dont_touch
    if {[dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set_thread_count $::env(THREADS)
check_antennas

filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage_timing eco_routed

# SCAN CHAIN REPORT
set report [open $::env(OUT)_scan_chains.txt w]
set lengths {}
set latch_total 0
foreach chain [lsort -integer [array names chain_elements]] {
  set flops 0
  set latches 0
  foreach element $chain_elements($chain) {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    } else {
      incr latches
    }
  }
  lappend lengths $flops
  incr latch_total $latches
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set flop_total [tcl::mathop::+ {*}$lengths]
puts $report [format "chains %d flops %d latches %d shortest %d longest %d spread_pct %.2f" \
  [llength $lengths] $flop_total $latch_total $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
foreach chain [lsort -integer [array names chain_elements]] {
  set header $chain_header($chain)
  set elements $chain_elements($chain)
  set flop_elements [lsearch -all -inline -index 0 $elements flop]
  dict set fields length [llength $flop_elements]
  dict set fields latches [expr {[llength $elements] - [llength $flop_elements]}]
  dict set fields first [lindex $elements 0 1]
  dict set fields last [lindex $elements end 1]
  set words {}
  for {set i 0} {$i < [llength $header]} {incr i} {
    set word [lindex $header $i]
    lappend words $word
    if {[dict exists $fields $word] && $i > 1} {
      lappend words [dict get $fields $word]
      incr i
    }
  }
  puts $report [join $words " "]
}
foreach chain [lsort -integer [array names chain_elements]] {
  set index 0
  foreach element $chain_elements($chain) {
    puts $report "element $chain $index [join $element " "]"
    incr index
  }
}
close $report

write_stage
