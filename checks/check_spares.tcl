source [file join [file dirname [info script]] .. flow common.tcl]

proc give_up {message} {
  puts "check_spares: FAIL $message"
  exit 1
}

if {![info exists ::env(DEF)] || $::env(DEF) eq ""} {
  give_up "DEF is not set"
}
set def_file $::env(DEF)
if {![file readable $def_file]} {
  give_up "cannot read $def_file"
}
if {![info exists spare_cells] || [llength $spare_cells] == 0} {
  puts "check_spares: PASS, the settings ask for no spare cells"
  exit 0
}
foreach name {spare_prefix spare_clusters spare_reach} {
  if {![info exists $name]} {
    give_up "the settings have no $name"
  }
}
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
if {$fault ni {"" input removed}} {
  give_up "SPARE_FAULT is $fault, not input or removed"
}

set cluster_radius 40.0         ;# um from a cluster's median to each of its cells, for legalization
set step 10.0                   ;# um between the row points of the spread figure
set tie_masters {sg13g2_tiehi sg13g2_tielo}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

read_def $def_file
set block [ord::get_db_block]

proc spare_cluster {name} {
  if {[string first $::spare_prefix $name] != 0} {
    return ""
  }
  if {![regexp {^(\d+)_} [string range $name [string length $::spare_prefix] end] -> number]} {
    return -1
  }
  return [scan $number %d]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# PLANTED FAULTS
# With SPARE_FAULT, the check runs on a copy in memory with one fault and passes only where it finds that fault
# and nothing else: a spare input moved onto the output net of the nearest functional cell, or a spare removed.
if {$fault ne ""} {
  set victim ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[spare_cluster [$inst getName]] eq "0" && [[$inst getMaster] getName] ni $tie_masters} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    give_up "no spare of cluster 0 to plant a fault on"
  }
  if {$fault eq "removed"} {
    set token "cluster 0:"
    set planted "[$victim getName] removed"
    odb::dbInst_destroy $victim
  } else {
    lassign [center $victim] victim_x victim_y
    set functional_net ""
    foreach inst [$block getInsts] {
      if {[spare_cluster [$inst getName]] ne "" || ![[$inst getMaster] isCore]} continue
      lassign [center $inst] x y
      set distance [expr {abs($x - $victim_x) + abs($y - $victim_y)}]
      if {$functional_net ne "" && $distance >= $nearest_distance} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set functional_net [$iterm getNet]
          set nearest_distance $distance
        }
      }
    }
    foreach iterm [$victim getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
        break
      }
    }
    set token "[$victim getName]/[[$pin getMTerm] getName]"
    set planted "$token moved onto [$functional_net getName]"
    $pin disconnect
    $pin connect $functional_net
  }
  puts "check_spares: planted fault, $planted"
}

# COUNT AND MIX
set clusters [dict create]
foreach inst [$block getInsts] {
  set cluster [spare_cluster [$inst getName]]
  if {$cluster eq ""} continue
  if {$cluster < 0} {
    fail "[$inst getName] carries the spare prefix but no cluster number"
    continue
  }
  dict lappend clusters $cluster $inst
}
set expected [dict create sg13g2_tiehi 1 sg13g2_tielo 1]
foreach entry $spare_cells {
  dict incr expected [lindex $entry 0] [lindex $entry 1]
}
set per_cluster [tcl::mathop::+ {*}[dict values $expected]]
if {[dict size $clusters] != $spare_clusters} {
  fail "[dict size $clusters] spare clusters, not $spare_clusters"
}
set total 0
dict for {cluster insts} $clusters {
  incr total [llength $insts]
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
  }
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $want} {
      fail "cluster $cluster: $have $master, not $want"
    }
  }
}

# CONNECTIONS
# Every input sits on a tie net of its own cluster, clocks on the low one and resets on the high one, no output
# drives a load, and no pin shares a net with a cell outside the cluster or with a port, which also keeps the
# spares off the scan chains. A spare that a metal-only change has taken (spares_used in the settings) is counted
# apart, and must drive a load.
set used [expr {[info exists spares_used] ? $spares_used : {}}]
set used_count 0
set checked_pins 0
dict for {cluster insts} $clusters {
  set members [dict create]
  set tie_nets [dict create]
  foreach inst $insts {
    dict set members $inst 1
    set master [[$inst getMaster] getName]
    if {$master in $tie_masters} {
      set net [[lindex [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else { continue }
      }] 0] getNet]
      if {$net ne "NULL"} {
        dict set tie_nets [$net getName] [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
      }
    }
  }
  foreach inst $insts {
    if {[$inst getName] in $used} {
      incr used_count
      set drives 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          set drives 1
        }
      }
      if {!$drives} {
        fail "[$inst getName] is listed as used but drives no load"
      }
      continue
    }
    set is_tie [expr {[[$inst getMaster] getName] in $tie_masters}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr checked_pins
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {[$iterm isInputSignal]} {
          fail "$pin is open"
        }
        continue
      }
      set others [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![dict exists $members [$other getInst]]} {
          incr others
        }
      }
      if {$others > 0} {
        fail "$pin is on [$net getName] with $others pins outside cluster $cluster"
      }
      if {$is_tie} continue
      if {[$iterm isInputSignal]} {
        set level [expr {[dict exists $tie_nets [$net getName]] ? [dict get $tie_nets [$net getName]] : ""}]
        set pin_name [[$iterm getMTerm] getName]
        if {$level eq ""} {
          fail "$pin is on [$net getName], not on a tie of cluster $cluster"
        } elseif {$pin_name eq "RESET_B" && $level ne "high"} {
          fail "$pin is tied low"
        } elseif {$pin_name eq "CLK" && $level ne "low"} {
          fail "$pin is tied high"
        }
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        fail "$pin drives [$net getName]"
      }
    }
  }
}

# PLACEMENT AND HALOS
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
set sites {}
set farthest 0.0
dict for {cluster insts} $clusters {
  set placed {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      fail "[$inst getName] is [$inst getPlacementStatus]"
      continue
    }
    lappend placed $inst
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      set halo [dbu $macro_halo]
      if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo && \
          [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
        fail "[$inst getName] sits within $macro_halo um of [$macro getName]"
      }
    }
  }
  if {[llength $placed] == 0} continue
  set centers [lmap inst $placed {center $inst}]
  set middle [expr {[llength $centers] / 2}]
  set site [list [lindex [lsort -real -index 0 $centers] $middle 0] [lindex [lsort -real -index 1 $centers] $middle 1]]
  lappend sites $site
  foreach inst $placed position $centers {
    set distance [expr {abs([lindex $position 0] - [lindex $site 0]) + abs([lindex $position 1] - [lindex $site 1])}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $cluster_radius} {
      fail [format "%s is %.1f um from the middle of cluster %s, over %.1f um" [$inst getName] $distance $cluster $cluster_radius]
    }
  }
}

# SPREAD
# The largest Manhattan distance from a row point to the nearest cluster, over the rows outside the placement
# blockages and the channel along the core edge, and over all rows for the record.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set reach 0.0
set reach_all 0.0
set worst ""
foreach row [$block getRows] {
  if {[llength $sites] == 0} break
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  for {set x [expr {[um [$box xMin]] + $step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $step}]} {
    set distance Inf
    foreach site $sites {
      set distance [expr {min($distance, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
    }
    set reach_all [expr {max($reach_all, $distance)}]
    if {$x - $core_left < $macro_channel || $core_right - $x < $macro_channel || \
        $y - $core_bottom < $macro_channel || $core_top - $y < $macro_channel} continue
    set blocked 0
    foreach blockage $blockages {
      lassign $blockage left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set blocked 1
        break
      }
    }
    if {!$blocked && $distance > $reach} {
      set reach $distance
      set worst [format "%.0f %.0f" $x $y]
    }
  }
}
puts [format "check_spares: %d spares in %d clusters, every cell within %.1f um of its cluster's middle,\
  every row point within %.0f um of a cluster (at %s um), %.0f um with the channels" \
  $total [dict size $clusters] $farthest $reach $worst $reach_all]
if {$reach > $spare_reach} {
  fail [format "the row point at %s um is %.0f um from the nearest cluster, over %.0f um" $worst $reach $spare_reach]
}

if {$used_count != [llength $used]} {
  fail "[llength $used] spares are listed as used, $used_count found"
}

# RESULT
if {$fault ne ""} {
  foreach failure $failures {
    puts "check_spares: found $failure"
  }
  set others [lsearch -all -inline -not -glob $failures "*$token*"]
  if {[llength $failures] == 0} {
    give_up "the planted fault ($planted) was not found"
  }
  if {[llength $others] > 0} {
    give_up "[llength $others] findings besides the planted fault ($planted), such as [lindex $others 0]"
  }
  puts "check_spares: PASS, the planted fault ($planted) was found and nothing else"
  exit 0
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "check_spares: FAIL $failure"
  }
  exit 1
}
puts [format "check_spares: PASS %d spares, %d clusters of %d, %d of them used, %d pins of the others tied or open,\
  reach %.0f um of %.0f" $total [dict size $clusters] $per_cluster $used_count $checked_pins $reach $spare_reach]
