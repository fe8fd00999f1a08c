set stage_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
read_stage
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]

# TAPS ON A BUILT TREE
# Hangs load pins on a cell of their own, placed at the first of them and fed
# from the tree net whose arrival at the pins comes nearest to the target. The
# candidates are the nets from the sink of the tree nearest to the pins up to
# its root, and none may exceed the fanout limit.
proc hang_on_tree {name iterms root_net target} {
  set block [ord::get_db_block]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach sink [clock_sinks $root_net] {
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }

  # A buffer serves a net that carries the root's edge, an inverter one that
  # carries it inverted.
  set tap_net [odb::dbNet_create $block ${name}_tap]
  $tap_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  set cells {}
  foreach {kind master output} [list 0 $::tap_buffer X 1 $::tap_inverter Y] {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tap_[lindex {buf inv} $kind]]
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    lappend cells $cell $output
  }

  set best {}
  set net [$nearest getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set loads [llength [net_loads $net]]
    if {$loads < $::cts_cluster_size || $net eq $root_net} {
      lassign [lrange $cells [expr {2 * $inverted}] end] cell output
      $cell setLocation {*}[tap_location $net $pin_x $pin_y]
      [$cell findITerm A] connect $net
      [$cell findITerm $output] connect $tap_net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [[lindex $iterms 0] getName /]] arrival_max_rise]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss $arrival $inverted]
      }
      [$cell findITerm A] disconnect
      [$cell findITerm $output] disconnect
    }
    if {$net eq $root_net} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [net_inputs [$driver getInst]] 0] getNet]
  }
  if {$best eq ""} {
    error "cts: no tap found for $name"
  }
  lassign $best net miss arrival inverted
  lassign [lrange $cells [expr {2 * $inverted}] end] cell output
  $cell setLocation {*}[tap_location $net $pin_x $pin_y]
  [$cell findITerm A] connect $net
  [$cell findITerm $output] connect $tap_net
  odb::dbInst_destroy [lindex $cells [expr {2 * (1 - $inverted)}]]
  return $arrival
}

# A tap cell sits beside the tree cell that drives the tapped net, or beside the
# net's first tree buffer where a pad drives it, so that the wire to the far pins
# hangs on the tap and not on the tree. Hung at their pins instead, the taps
# loaded nets near the root with long wires and made the whole core tree 1.3 ns
# later at the slow corner than when the taps were chosen.
proc tap_location {net pin_x pin_y} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match CORE* [[[$driver getInst] getMaster] getType]]} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  foreach iterm [net_loads $net] {
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return [list $pin_x $pin_y]
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

proc net_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
  }
}

# Register and latch clock pins below a tree root, through its buffers and
# inverters. Only pins behind an even number of inverters are kept, which see
# the root's rising edge as their own.
proc clock_sinks {root_net} {
  set sinks {}
  set nets [list $root_net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match {sg13g2_buf_*} [$master getName]]} {
        lappend nets [[$inst getFirstOutput] getNet] $inverted
      } elseif {[string match {sg13g2_inv_*} [$master getName]]} {
        lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
      } elseif {!$inverted && ![$master isBlock] && [get_property [get_pins [$iterm getName /]] is_register_clock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The sinks whose arrivals set the taps: with cts_sinks_through_gates, the registers behind
# clock gates count too, since a gated tree is built to the same insertion as the free one.
proc timed_sinks {root_net} {
  if {!$::cts_sinks_through_gates} {
    return [clock_sinks $root_net]
  }
  set sinks {}
  set nets [list $root_net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match {sg13g2_buf_*} [$master getName]]} {
        lappend nets [[$inst getFirstOutput] getNet] $inverted
      } elseif {[string match {sg13g2_inv_*} [$master getName]]} {
        lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
      } elseif {[string match {sg13g2_*lgcp_*} [$master getName]]} {
        if {[$iterm getMTerm] eq [$master findMTerm CLK] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm GCLK] getNet] $inverted
        }
      } elseif {!$inverted && ![$master isBlock] && [get_property [get_pins [$iterm getName /]] is_register_clock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A gate output that the tree builder left with more loads than a leaf may drive
# gets leaf cells of its own, each over a run of its loads in x.
proc split_gated_net {gate_name net} {
  set limit [expr {$::cts_cluster_size - 1}]
  set loads [lsort -real -index 1 [lmap iterm [net_loads $net] {
    list $iterm [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2]
  }]]
  if {[llength $loads] <= $limit} {
    return 0
  }
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  if {$groups > $limit} {
    error "cts: $gate_name drives [llength $loads] pins without a tree"
  }
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set base [string map {\\ {} . _ $ _ [ _ ] _ / _} $gate_name]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {um [lindex $member 1]}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {um [lindex $member 2]}]] / [llength $members]}]
    set pins [get_pins [lmap member $members {[lindex $member 0] getName /}]]
    insert_buffer -buffer_cell $::tap_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${base}_leaf$group -net_name ${base}_leaf$group
  }
  return $groups
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# PINS KEPT OFF THE TREES
# The tree builder ignores clock latencies set on pins. The SRAM clock pins, the
# test inputs of the clock muxes and the forwarded clock pads are therefore taken
# off their nets here and joined to the built trees further below.
set sram_pins [dict create]
if {[info exists macro_places]} {
  set macro_names [lmap place $macro_places {lindex $place 0}]
} else {
  set macro_names [concat {*}[lmap row $macro_rows {concat [lindex $row 2] [lindex $row 3]}]]
}
foreach name $macro_names {
  set macro [find_macro $name]
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin_name]
    dict lappend sram_pins $name $iterm
    $iterm disconnect
  }
}

set clock_muxes {u_ing_clk_mux u_egr_clk_mux u_spi_clk_mux}
set mux_roots {}
foreach mux $clock_muxes {
  set cell [$block findInst u_core.$mux.u_cell]
  [$cell findITerm A1] disconnect
  lappend mux_roots [[$cell findITerm X] getNet]
}

# Port registers that launch an output against their own clock at the pin are
# clocked early, since the tree's depth would come off the output budget. The
# skew stays inside what sign-off allows between port registers.
set early_pins [dict create]
foreach pattern $early_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      dict set early_pins [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

set forwarded_pads {u_pad_ega_clk u_pad_egb_clk}
foreach pad_name $forwarded_pads {
  [[$block findInst $pad_name] findITerm c2p] disconnect
}

# TREES
# Each domain gets a tree of its own from its pad or clock mux, so that the
# cell-bus and SPI trees stay short in functional use. The root wires are
# buffered at a fixed distance, and each leaf drives at most the kit's fanout
# limit.
# The tree's nets keep one load below the fanout limit, for the taps.
# A clock gate's output gets a tree of its own only where it is listed.
set core_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set gated_roots {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_roots $gated
    }
  }
}
# GATES AT THEIR FLOPS
# A gate drives the first cells of its tree from a single-strength output, so
# it is moved to the middle of its flops before the trees are built.
if {$cts_gates_at_flops} {
  foreach net $gated_roots {
    set gate [[$net getFirstOutput] getInst]
    set loads [net_loads $net]
    set xs [lsort -integer [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]]
    set ys [lsort -integer [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]]
    set middle [expr {[llength $loads] / 2}]
    $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  puts "cts: [llength $gated_roots] gates moved to the middle of their flops"
}

set_max_fanout [expr {$cts_cluster_size - 1}] [current_design]
set cts_args [list -sink_clustering_size [expr {$cts_cluster_size - 1}] -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew]
if {$cts_sink_slew ne ""} {
  lappend cts_args -max_sink_slew $cts_sink_slew
}
if {$cts_cluster_diameter ne ""} {
  lappend cts_args -sink_clustering_max_diameter $cts_cluster_diameter
}

# With many gates, their trees are built first. The domain trees then see the
# delay behind each gate and balance its flops against the free ones, which a
# single pass leaves a gate and a subtree late.
if {$cts_gated_first && [llength $gated_roots]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_roots { $net getName }] {*}$cts_args
  set split 0
  foreach net $gated_roots {
    incr split [split_gated_net [[[$net getFirstOutput] getInst] getName] $net]
  }
  puts "cts: [llength $gated_roots] gated trees, $split leaf cells added where a gate had none"
  clock_tree_synthesis -clk_nets [lmap net [concat [list $core_root] $mux_roots] { $net getName }] {*}$cts_args
} else {
  clock_tree_synthesis -clk_nets [lmap net [concat [list $core_root] $mux_roots $gated_roots] { $net getName }] {*}$cts_args
}
estimate_parasitics -placement

# test_mode is held at 0 while taps are chosen, since its arrivals through the
# mux select pins would count as clock arrivals.
set_case_analysis 0 [get_ports test_mode]
set core_sinks [timed_sinks $core_root]
set core_arrival [mean_arrival $core_sinks]
puts [format "cts: core tree %d sinks, mean arrival %.3f ns" [llength $core_sinks] $core_arrival]

# CLOCK MUX TEST INPUTS
# In test mode core_clk runs every domain through its mux. The mux input is
# hung where the domain's flops then see the core tree's mean arrival, which
# keeps the capture paths between domains free of hold cells.
# The SPI mux input is hung to lead the core tree's mean by a set amount
# instead. spi_miso is launched on the falling edge and has only half a scan
# period, which a balanced SPI tree misses at the slow corner, while a tap at
# the core tree's root put the SPI port registers 1.25 ns ahead of the mean,
# over sign-off's port-skew limit of 1.2 ns. The repair below then adds the
# hold cells between the SPI and core domains.
foreach mux $clock_muxes root $mux_roots {
  set cell [$block findInst u_core.$mux.u_cell]
  set sinks [timed_sinks $root]
  set domain_delay [expr {[mean_arrival $sinks] - [get_property [get_pins u_core.$mux.u_cell/A0] arrival_max_rise]}]
  set target [expr {$core_arrival - $domain_delay}]
  if {[dict exists $early_tapped_muxes $mux]} {
    set target [expr {max(0.0, $target - [dict get $early_tapped_muxes $mux])}]
  }
  set arrival [hang_on_tree $mux [list [$cell findITerm A1]] $core_root $target]
  puts [format "cts: %s test input at %.3f ns, %d sinks %.3f ns behind it" $mux $arrival [llength $sinks] $domain_delay]
}

# SRAM CLOCK TAPS
# Each SRAM's clock pins get a cell of their own, fed from the core tree where
# they see the edge the designed skew ahead of the earliest register at the
# macro's pins: those that reach its inputs, or that its outputs reach, within a
# few cells.
dict for {name iterms} $sram_pins {
  set macro [find_macro $name]
  set macro_cell [get_cells [$macro getName]]
  set near {}
  foreach cell [concat \
    [get_fanin -to [get_pins -of_objects $macro_cell -filter "direction == input"] -flat -startpoints_only \
      -only_cells -levels $sram_neighbour_levels] \
    [get_fanout -from [get_pins -of_objects $macro_cell -filter "direction == output"] -flat -endpoints_only \
      -only_cells -levels $sram_neighbour_levels]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set near [$inst getName] 1
    }
  }
  set neighbours [lmap sink $core_sinks {
    if {[dict exists $near [[$sink getInst] getName]]} { set sink } else { continue }
  }]
  if {[llength $neighbours] == 0} {
    error "cts: no register of the core tree found at the pins of $name"
  }
  set earliest [tcl::mathfunc::min {*}[lmap sink $neighbours {
    get_property [get_pins [$sink getName /]] arrival_max_rise
  }]]
  set arrival [hang_on_tree $name $iterms $core_root [expr {$earliest - $sram_clock_skew}]]
  puts [format "cts: %s clock at %.3f ns, %.3f ns ahead of the earliest of %d registers at its pins (mean %.3f ns)" \
    $name $arrival [expr {$earliest - $arrival}] [llength $neighbours] [mean_arrival $neighbours]]
}

dict for {name pin} $early_pins {
  lassign $pin iterm root
  set domain_arrival [mean_arrival [timed_sinks $root]]
  set arrival [hang_on_tree [string map {. _ $ _ [ _ ] _} $name] [list $iterm] $root \
    [expr {$domain_arrival - $early_register_skew}]]
  puts [format "cts: %s clocked at %.3f ns against %.3f ns for its domain" $name $arrival $domain_arrival]
}
estimate_parasitics -placement
puts [format "cts: core tree mean arrival %.3f ns with every tap hung" [mean_arrival $core_sinks]]
unset_case_analysis [get_ports test_mode]

# FORWARDED CLOCKS
# ega_clk and egb_clk leave from the egress clock mux output, the root of its
# tree, through a buffer chain to their pads on the north and east sides.
set egress_root [[[$block findInst u_core.u_egr_clk_mux.u_cell] findITerm X] getNet]
lassign [[[$block findInst u_core.u_egr_clk_mux.u_cell] findITerm X] getAvgXY] found root_x root_y
set forward_master [[ord::get_db] findMaster $forward_buffer]
foreach pad_name $forwarded_pads {
  set pad_pin [[$block findInst $pad_name] findITerm c2p]
  $pad_pin connect $egress_root
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set length [expr {abs([um $pad_x] - [um $root_x]) + abs([um $pad_y] - [um $root_y])}]
  set stages [expr {max(1, int(ceil($length / $forward_buffer_step)))}]
  set load [get_pins [$pad_pin getName /]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {($stage - 0.5) / $stages}]
    set x [expr {[um $root_x] + $share * ([um $pad_x] - [um $root_x])}]
    set y [expr {[um $root_y] + $share * ([um $pad_y] - [um $root_y])}]
    set buffer [insert_buffer -buffer_cell $forward_buffer -load_pins $load -location [list $x $y] \
      -buffer_name ${pad_name}_buf$stage -net_name ${pad_name}_net$stage]
    set load [get_pins [[[$block findInst [get_full_name $buffer]] findITerm A] getName /]]
  }
  puts [format "cts: %s forwarded through %d buffers over %.0f um" $pad_name $stages $length]
}
detailed_placement

# TIMING REPAIR
# The constraints are read again over the built trees, and setup and hold are
# repaired at both corners.
read_repair_constraints
estimate_parasitics -placement
report_stage_timing cts_before_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts

write_stage
