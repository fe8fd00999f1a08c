set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]

set chain_count 8
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set ::clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# First stages of sync_2ff and reset_sync. Each is stitched just ahead of its second stage,
# so that it feeds no other flop and never ends a chain.
set ::first_stage_patterns {*.stage1* */stage1*}

# NET QUERIES
# Procedures read the script's settings through ::, since a flow may source this file inside a proc.
proc net_driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has no output"
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has no input"
}

proc cell_kind {master} {
  set name [$master getName]
  if {![info exists ::cell_kinds($name)]} {
    set cell [get_lib_cells -quiet $name]
    if {$name in $::clock_gates} {
      set ::cell_kinds($name) gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      set ::cell_kinds($name) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set ::cell_kinds($name) inverter
    } else {
      set ::cell_kinds($name) other
    }
  }
  return $::cell_kinds($name)
}

# Follows a net up through buffers, inverters and clock gates. Returns the instance or port
# where the family starts (a clock mux, a pad) and whether the net is inverted from there.
proc trace_source {net} {
  set inverted 0
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      if {$port ne ""} {
        return [list [$port getName] $inverted]
      }
      return [list "undriven:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    switch [cell_kind [$inst getMaster]] {
      buffer {
        set net [[input_pin $inst] getNet]
      }
      inverter {
        set inverted [expr {!$inverted}]
        set net [[input_pin $inst] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list [$inst getName] $inverted]
      }
    }
    if {$net eq "NULL"} {
      return [list "open:[$inst getName]" $inverted]
    }
  }
  error "scan stitch: no source of [$net getName] within 200 cells"
}

proc pad_core_net {port_name} {
  set port [$::block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan stitch: the design has no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {![$pad isPad]} continue
    foreach pad_pin [$pad getITerms] {
      if {[[$pad_pin getMTerm] getSigType] ne "SIGNAL" || $pad_pin eq $iterm} continue
      return $pad_pin
    }
  }
  error "scan stitch: no pad on port $port_name"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc is_first_stage {inst} {
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE AND TEST MODE
set scan_en_source [[[pad_core_net scan_en] getInst] getName]
set test_mode_source [[[pad_core_net test_mode] getInst] getName]

# SCAN OUTPUT MUXES
# Chain i ends on the test input of the mux in front of the ega_data[i] pad. The RTL ties that
# input low, so the mux is found from the port and its select is traced back to test_mode.
# Placement may have put buffers or inverter pairs between the mux and the pad.
set scan_out_pins {}
set scan_in_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[pad_core_net "ega_data\[$chain\]"] getNet]
  set mux ""
  set inverted 0
  for {set step 0} {$step < 20} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set mux $inst
      break
    }
    switch [cell_kind [$inst getMaster]] {
      buffer {}
      inverter {
        set inverted [expr {!$inverted}]
      }
      default {
        break
      }
    }
    set net [[input_pin $inst] getNet]
  }
  if {$mux eq "" || $inverted} {
    error "scan stitch: no scan output mux drives the pad of ega_data\[$chain\] through buffers"
  }
  lassign [trace_source [[$mux findITerm S] getNet]] select_source select_inverted
  if {$select_source ne $test_mode_source} {
    error "scan stitch: the select of [$mux getName] comes from $select_source, not test_mode"
  }
  set test_pin [$mux findITerm [expr {$select_inverted ? "A0" : "A1"}]]
  set test_net [$test_pin getNet]
  if {$test_net ne "NULL"} {
    set driver [net_driver $test_net]
    if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      error "scan stitch: [plain_name [$mux getName]]/[[$test_pin getMTerm] getName] is driven by logic, not a tie"
    }
  }
  lappend scan_out_pins $test_pin
  lappend scan_in_nets [[pad_core_net "ing_data\[$chain\]"] getNet]
}

# SCAN CELLS AND DOMAINS
# A domain is a clock family below its mux or pad, with the edge that clocks the flop.
set cells {}
array set domain_size {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flops} continue
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    error "scan stitch: the scan enable of [$inst getName] is open"
  }
  if {![info exists net_source($enable_net)]} {
    set net_source($enable_net) [trace_source $enable_net]
  }
  if {$net_source($enable_net) ne [list $scan_en_source 0]} {
    error "scan stitch: the scan enable of [$inst getName] comes from [lindex $net_source($enable_net) 0]"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists net_source($clock_net)]} {
    set net_source($clock_net) [trace_source $clock_net]
  }
  lassign $net_source($clock_net) source inverted
  set edge [expr {$inverted ? "fall" : "rise"}]
  lassign [center $inst] x y
  set cell_of($inst) [list $inst $x $y "$edge:$source"]
  lappend cells $cell_of($inst)
  incr domain_size($edge:$source)
}
set total [llength $cells]
if {$total < $chain_count} {
  error "scan stitch: only $total scan flops"
}
foreach domain [lsort [array names domain_size]] {
  puts [format "scan stitch: domain %-40s %6d flops" [plain_name $domain] $domain_size($domain)]
}

# SYNCHRONIZER PAIRS
# A unit is a flop, or a first stage with the one flop that its output feeds, directly or
# through the inverters that synthesis puts around a flop reset to 1.
array set follower {}
set pairs 0
foreach cell $cells {
  set inst [lindex $cell 0]
  if {![is_first_stage $inst]} continue
  set net [[$inst findITerm Q] getNet]
  set loads {}
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set iterms [net_loads $net]
    if {[llength $iterms] != 1} break
    set load_inst [[lindex $iterms 0] getInst]
    if {[cell_kind [$load_inst getMaster]] ni {buffer inverter}} break
    set net [[output_pin $load_inst] getNet]
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [info exists cell_of([$iterm getInst])]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] == 1 && [lindex $cell_of([lindex $loads 0]) 3] eq [lindex $cell 3]} {
    set follower([lindex $loads 0]) $inst
    set partner($inst) [lindex $loads 0]
    incr pairs
  } else {
    puts "scan stitch: first stage [plain_name [$inst getName]] has no single second stage"
  }
}
set units {}
foreach cell $cells {
  set inst [lindex $cell 0]
  if {[info exists follower($inst)]} continue
  set members [list $cell]
  if {[info exists partner($inst)]} {
    lappend members $cell_of($partner($inst))
  }
  lappend units [list [lindex $cell 1] [lindex $cell 2] [lindex $cell 3] $members]
}
if {$pairs == 0} {
  error "scan stitch: no flop matches the first stage patterns $::first_stage_patterns"
}
puts "scan stitch: $pairs synchronizer stages kept next to their second stage"

# STRIPS
# The core is cut into vertical strips of equal flop count, west to east. The chain whose
# output mux lies furthest west takes the west strip.
set mux_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend mux_order [list $chain [lindex [center [[lindex $scan_out_pins $chain] getInst]] 0]]
}
set mux_order [lsort -integer -index 1 $mux_order]
set strip 0
set placed 0
set chain [lindex $mux_order 0 0]
set strip_units($chain) {}
foreach unit [lsort -integer -index 0 $units] {
  if {$placed >= round(double($total) * ($strip + 1) / $chain_count) && $strip < $chain_count - 1} {
    incr strip
    set chain [lindex $mux_order $strip 0]
    set strip_units($chain) {}
  }
  lappend strip_units($chain) $unit
  incr placed [llength [lindex $unit 3]]
}

# Reverses runs of up to 40 units wherever that shortens the path (2-opt), which takes out
# most of the detours that a snake makes at the ends of its bands.
proc untangle {units} {
  set count [llength $units]
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    for {set first 1} {$first < $count - 2} {incr first} {
      set before_x [lindex $xs [expr {$first - 1}]]
      set before_y [lindex $ys [expr {$first - 1}]]
      set first_x [lindex $xs $first]
      set first_y [lindex $ys $first]
      set stop [expr {min($count - 2, $first + 40)}]
      for {set last [expr {$first + 1}]} {$last <= $stop} {incr last} {
        set last_x [lindex $xs $last]
        set last_y [lindex $ys $last]
        set after_x [lindex $xs [expr {$last + 1}]]
        set after_y [lindex $ys [expr {$last + 1}]]
        set now [expr {abs($before_x - $first_x) + abs($before_y - $first_y) + abs($last_x - $after_x) + abs($last_y - $after_y)}]
        set reversed [expr {abs($before_x - $last_x) + abs($before_y - $last_y) + abs($first_x - $after_x) + abs($first_y - $after_y)}]
        if {$reversed < $now} {
          set units [lreplace $units $first $last {*}[lreverse [lrange $units $first $last]]]
          set xs [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
          set ys [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
          set first_x [lindex $xs $first]
          set first_y [lindex $ys $first]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return $units
}

# Orders one domain's units in a snake of horizontal bands, up or down the strip. The band
# height follows the flop density so that the sweeps and the steps within a band cost alike.
proc snake {members upward} {
  set xs [lmap unit $members {lindex $unit 0}]
  set ys [lmap unit $members {lindex $unit 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(sqrt(1.5 * $width * $height / [llength $members])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $members {
    set row [expr {([lindex $unit 1] - $bottom) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set order {}
  foreach unit [untangle $ordered] {
    lappend order {*}[lindex $unit 3]
  }
  return $order
}

# CHAIN ORDER
# Falling-edge flops come first in each chain, so that every flop takes its own bit on each cycle.
# Domains follow one another in a snake that alternates up and down and ends at the north.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  array unset groups
  foreach unit $strip_units($chain) {
    lappend groups([lindex $unit 2]) $unit
  }
  set segments {}
  foreach domain [array names groups] {
    set ys [lmap unit $groups($domain) {lindex $unit 1}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend segments [list [string match fall:* $domain] $mean_y $domain]
  }
  set segments [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $segments]]
  set order {}
  set remaining [llength $segments]
  foreach segment $segments {
    incr remaining -1
    lappend order {*}[snake $groups([lindex $segment 2]) [expr {$remaining % 2 == 0}]]
  }

  set last [expr {[llength $order] - 1}]
  if {[is_first_stage [lindex $order $last 0]]} {
    set domain [lindex $order $last 3]
    for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
      set cell [lindex $order $position]
      if {[lindex $cell 3] ne $domain} break
      if {![is_first_stage [lindex $cell 0]] && ![info exists follower([lindex $cell 0])]} {
        set order [linsert [lreplace $order $position $position] end $cell]
        puts "scan stitch: chain $chain ends on [plain_name [[lindex $cell 0] getName]] in place of a first stage"
        break
      }
    }
    if {[is_first_stage [lindex $order end 0]]} {
      error "scan stitch: chain $chain can only end on a synchronizer's first stage"
    }
  }
  set chain_order($chain) $order
}

array set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach cell $chain_order($chain) {
    incr chained([lindex $cell 0])
  }
}
foreach cell $cells {
  set inst [lindex $cell 0]
  if {![info exists chained($inst)] || $chained($inst) != 1} {
    error "scan stitch: [plain_name [$inst getName]] is not on exactly one chain"
  }
}

# STITCH
set lockup_rise [$db findMaster sg13g2_dllrq_1]
set lockup_fall [$db findMaster sg13g2_dlhrq_1]
set ::tie_high [$db findMaster sg13g2_tiehi]
set ::released_nets {}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend ::released_nets $old_net
  }
  $iterm connect $net
}

# A lockup latch holds the launching flop's bit for half a cycle, so that a late clock in the
# next domain cannot take the following bit.
proc add_lockup {chain position from_inst master gate_pin} {
  set name "scan_lockup_${chain}_${position}"
  lassign [$from_inst getLocation] x y
  set latch [odb::dbInst_create $::block $master $name]
  set tie [odb::dbInst_create $::block $::tie_high "${name}_tie"]
  set tie_net [odb::dbNet_create $::block "${name}_high"]
  set latch_net [odb::dbNet_create $::block "${name}_q"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from_inst]
  [$latch findITerm $gate_pin] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch_net
}

set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous ""
  set latches($chain) 0
  set elements($chain) {}
  foreach cell $chain_order($chain) {
    lassign $cell inst x y domain
    set scan_in [$inst findITerm SCD]
    if {$previous eq ""} {
      connect_input $scan_in [lindex $scan_in_nets $chain]
    } else {
      lassign $previous previous_inst previous_domain
      set source_net [output_net $previous_inst]
      if {$previous_domain ne $domain} {
        if {[string match rise:* $previous_domain] && [string match fall:* $domain]} {
          error "scan stitch: chain $chain steps from a rising to a falling edge"
        }
        if {[string match rise:* $previous_domain]} {
          set source_net [add_lockup $chain [llength $elements($chain)] $previous_inst $lockup_rise GATE_N]
          lappend elements($chain) [list latch "scan_lockup_${chain}_[llength $elements($chain)]" $previous_domain]
          incr latches($chain)
        } elseif {[string match fall:* $domain]} {
          set source_net [add_lockup $chain [llength $elements($chain)] $previous_inst $lockup_fall GATE]
          lappend elements($chain) [list latch "scan_lockup_${chain}_[llength $elements($chain)]" $previous_domain]
          incr latches($chain)
        }
      }
      connect_input $scan_in $source_net
    }
    lappend elements($chain) [list flop [$inst getName] $domain]
    set previous [list $inst $domain]
  }
  set scan_out [lindex $scan_out_pins $chain]
  connect_input $scan_out [output_net [lindex $previous 0]]
  incr latch_total $latches($chain)
}

# DEAD DRIVERS
# The RTL's scan output ties, and any buffers that placement put in front of them, are left
# without loads.
proc remove_dead_driver {net} {
  if {[info exists ::destroyed($net)] || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  set input_net NULL
  switch [cell_kind [$inst getMaster]] {
    buffer - inverter {
      set input_net [[input_pin $inst] getNet]
      incr ::dead_buffers
    }
    default {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} return
      puts "scan stitch: removed the unloaded tie [plain_name [$inst getName]]"
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set ::destroyed($net) 1
  if {$input_net ne "NULL"} {
    remove_dead_driver $input_net
  }
}

set ::dead_buffers 0
foreach net [lsort -unique $::released_nets] {
  remove_dead_driver $net
}
puts "scan stitch: removed $::dead_buffers buffers and inverters left without loads"

# CHAIN REPORT
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength $chain_order($chain)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]

if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set chain_report $::env(SCAN_CHAIN_REPORT)
} else {
  set chain_report build/layout/scan_chains.txt
}
file mkdir [file dirname $chain_report]
set report [open $chain_report w]
puts $report "chains $chain_count flops $total latches $latch_total shortest $shortest longest $longest spread_pct [format %.2f $spread]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $elements($chain) 0 1]
  set last [lindex $elements($chain) end 1]
  set scan_out [lindex $scan_out_pins $chain]
  puts $report [format "chain %d length %d latches %d scan_in ing_data\[%d\] scan_out ega_data\[%d\] mux %s first %s last %s" \
    $chain [lindex $lengths $chain] $latches($chain) $chain $chain \
    [plain_name "[[$scan_out getInst] getName]/[[$scan_out getMTerm] getName]"] [plain_name $first] [plain_name $last]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach element $elements($chain) {
    lassign $element kind name domain
    puts $report "element $chain $position $kind [plain_name $name] [plain_name $domain]"
    if {$kind eq "flop"} {
      incr position
    }
  }
}
close $report

puts "scan stitch: $chain_count chains of $shortest to $longest flops (spread [format %.2f $spread]%), $latch_total lockup latches, report $chain_report"
if {$longest > 1.1 * $shortest} {
  error "scan stitch: chains differ by more than 10%"
}
