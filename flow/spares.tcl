set block [ord::get_db_block]
set db [ord::get_db]
foreach entry $spare_cells {
  if {[$db findMaster [lindex $entry 0]] eq "NULL"} {
    error "spares: no cell [lindex $entry 0] in the libraries"
  }
}
set tie_high [$db findMaster sg13g2_tiehi]
set tie_low [$db findMaster sg13g2_tielo]

# STANDARD-CELL ROWS
# The rows stand outside the macros and their halos. Points every 20 um along every fifth row stand for them,
# less those in the channels that the flow keeps for wires: the placement blockages and the channel along the
# core edge. A cluster also keeps some room from the blockages and from the unit guides, out of which the
# legalizer pushes every other cell.
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set step 20.0
set keep_out 15.0

proc inside {x y boxes margin} {
  foreach box $boxes {
    if {$x > [um [$box xMin]] - $margin && $x < [um [$box xMax]] + $margin && \
        $y > [um [$box yMin]] - $margin && $y < [um [$box yMax]] + $margin} {
      return 1
    }
  }
  return 0
}

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set guides {}
foreach region [$block getRegions] {
  lappend guides {*}[$region getBoundaries]
}
set row_boxes [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_boxes [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}
set every [expr {max(1, round($step / $row_height))}]
set points {}
set free_points {}
set row_area 0.0
set index 0
foreach y_dbu [lsort -integer [dict keys $row_boxes]] {
  set y [expr {[um $y_dbu] + $row_height / 2}]
  foreach span [dict get $row_boxes $y_dbu] {
    lassign $span left right
    set row_area [expr {$row_area + ($right - $left) * $row_height}]
    if {$index % $every || $y - $core_bottom < $macro_channel || $core_top - $y < $macro_channel} continue
    for {set x [expr {$left + $step / 2}]} {$x < $right} {set x [expr {$x + $step}]} {
      if {$x - $core_left < $macro_channel || $core_right - $x < $macro_channel || [inside $x $y $blockages 0]} continue
      lappend points [list $x $y]
      if {![inside $x $y [concat $blockages $guides] $keep_out]} {
        lappend free_points [list $x $y]
      }
    }
  }
  incr index
}
if {[llength $free_points] < $spare_clusters} {
  error "spares: [llength $free_points] free row points for $spare_clusters clusters"
}

proc nearest {x y centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Each centre takes the nearest point that no centre before it took.
proc snap {centres points} {
  set sites {}
  foreach centre $centres {
    set index [lindex [nearest {*}$centre $points] 0]
    lappend sites [lindex $points $index]
    set points [lreplace $points $index $index]
  }
  return $sites
}

proc split_points {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {$count == 1} {
    set middle [expr {[llength $points] / 2}]
    return [list [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($first) / $count)}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $points $cut end] [expr {$count - $first}]]]
}

# CLUSTER SITES
# The points are cut in turn across their longer side into as many parts as there are clusters, each with its
# share of the points. The centres then move to the medians of their nearest points until they stand still,
# which evens out the mean distance, and each takes the nearest free point. Distances are Manhattan, as an
# ECO wire runs.
set centres [split_points $points $spare_clusters]
for {set pass 0} {$pass < 50} {incr pass} {
  set groups [lrepeat $spare_clusters {}]
  foreach point $points {
    set cluster [lindex [nearest {*}$point $centres] 0]
    lset groups $cluster [linsert [lindex $groups $cluster] end $point]
  }
  set moved {}
  foreach group $groups centre $centres {
    if {[llength $group] == 0} {
      lappend moved $centre
      continue
    }
    set middle [expr {[llength $group] / 2}]
    lappend moved [list [lindex [lsort -real -index 0 $group] $middle 0] [lindex [lsort -real -index 1 $group] $middle 1]]
  }
  if {$moved eq $centres} break
  set centres $moved
}
set sites [snap $centres $free_points]

# Each round then takes the point farthest from its nearest site and moves one site to one of the 60 free
# points nearest to it, the move that shortens the longest distance most, until no move shortens it.
for {set round 0} {$round < 100} {incr round} {
  set first {}
  set second {}
  set owner {}
  foreach point $points {
    lassign $point x y
    set near Inf
    set next Inf
    set index 0
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$distance < $near} {
        set next $near
        set near $distance
        set nearest_site $index
      } elseif {$distance < $next} {
        set next $distance
      }
      incr index
    }
    lappend first $near
    lappend second $next
    lappend owner $nearest_site
  }
  set reach [tcl::mathfunc::max {*}$first]
  lassign [lindex $points [lsearch -exact -real $first $reach]] worst_x worst_y
  set candidates {}
  foreach point $free_points {
    set distance [expr {abs([lindex $point 0] - $worst_x) + abs([lindex $point 1] - $worst_y)}]
    if {$distance < $reach && $point ni $sites} {
      lappend candidates [list $distance $point]
    }
  }
  set best_reach $reach
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 59] {
    lassign [lindex $candidate 1] candidate_x candidate_y
    set if_moved [lrepeat $spare_clusters 0.0]
    set if_kept [lrepeat $spare_clusters 0.0]
    foreach point $points near $first next $second site $owner {
      set distance [expr {abs([lindex $point 0] - $candidate_x) + abs([lindex $point 1] - $candidate_y)}]
      lset if_moved $site [expr {max([lindex $if_moved $site], min($distance, $next))}]
      lset if_kept $site [expr {max([lindex $if_kept $site], min($distance, $near))}]
    }
    set kept_order [lsort -real -decreasing -indices $if_kept]
    for {set site 0} {$site < $spare_clusters} {incr site} {
      set other [lindex $if_kept [lindex $kept_order [expr {[lindex $kept_order 0] == $site}]]]
      set moved_reach [expr {max([lindex $if_moved $site], $other)}]
      if {$moved_reach < $best_reach - 1e-6} {
        set best_reach $moved_reach
        set best_move [list $site [lindex $candidate 1]]
      }
    }
  }
  if {$best_reach >= $reach} break
  lset sites {*}$best_move
}

# CELLS
# Each cluster has a tie-high and a tie-low cell of its own. Every input is tied low but the resets, and
# outputs stay open. The cells are laid out in a block of three rows at their site for the legalizer.
# Every cell but the flops is dont_touch, and so are the tie nets, which repair would otherwise buffer or hand
# to a neighbour's tie. Flops are left free, since a dont_touch flop stops the tree builder.
set cluster_width [expr {[um [$tie_high getWidth]] + [um [$tie_low getWidth]] + 2 * $site_width}]
set widest 0.0
foreach entry $spare_cells {
  lassign $entry master_name count
  set width [um [[$db findMaster $master_name] getWidth]]
  set cluster_width [expr {$cluster_width + $count * ($width + $site_width)}]
  set widest [expr {max($widest, $width)}]
}
set strip [expr {max($widest, ceil($cluster_width / 3 / $site_width) * $site_width)}]
set created [dict create]
set cluster 0
foreach site $sites {
  lassign $site site_x site_y
  set name [format "%s%02d" $spare_prefix $cluster]
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_net [odb::dbNet_create $block ${name}_low]
  set high [odb::dbInst_create $block $tie_high ${name}_tiehi]
  set low [odb::dbInst_create $block $tie_low ${name}_tielo]
  [$high findITerm L_HI] connect $high_net
  [$low findITerm L_LO] connect $low_net
  set cells [list $high $low]
  foreach entry $spare_cells {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_[string map {sg13g2_ {}} $master_name]_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }

  set left [expr {$core_left + round(($site_x - $strip / 2 - $core_left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + floor(($site_y - $core_bottom) / $row_height - 1) * $row_height}]
  set x $left
  set y $bottom
  foreach inst $cells {
    set master [$inst getMaster]
    if {$x > $left && $x + [um [$master getWidth]] > $left + $strip} {
      set x $left
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um [$master getWidth]] + $site_width}]
    if {!([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
      $inst setDoNotTouch 1
    }
    dict incr created [$master getName]
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  incr cluster
}
global_connect

set total [tcl::mathop::+ {*}[dict values $created]]
set mix [join [lmap {master_name count} $created {format "%d %s" $count [string map {sg13g2_ {}} $master_name]}] ", "]
puts [format "spares: %d cells in %d clusters over %.2f mm2 of rows, every row point outside the channels within %.0f um of a cluster: %s" \
  $total $spare_clusters [expr {$row_area / 1e6}] $reach $mix]
