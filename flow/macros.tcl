source [file join [file dirname [info script]] common.tcl]
read_stage
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]

proc row_height_of {names} {
  set height 0.0
  foreach name $names {
    set height [expr {max($height, [um [[[find_macro $name] getMaster] getHeight]])}]
  }
  return $height
}

# PLACES
# A release may place each macro by itself: its orientation, the core edge that it is measured from (west or east),
# its distance from that edge and its height above the core's bottom edge, in microns.
if {[info exists macro_places]} {
  set macro_rows {}
  set row_ys {}
}

# ROW HEIGHTS
# A row with a fifth field is stacked on the one below it, that many microns up, the first from one channel above
# the core edge, and the top row must leave a channel below the core's top edge.
if {[info exists macro_places]} {
  # placed one by one below
} elseif {[llength [lindex $macro_rows 0]] > 4} {
  set row_ys {}
  set y [expr {$core_bottom + $macro_channel}]
  foreach macro_row $macro_rows {
    set y [snap_up [expr {$y + [lindex $macro_row 4] - $core_bottom}] $row_height]
    set y [expr {$core_bottom + $y}]
    lappend row_ys $y
    set y [expr {$y + [row_height_of [concat [lindex $macro_row 2] [lindex $macro_row 3]]]}]
  }
  if {$core_top - $y < $macro_channel - 1e-6} {
    error [format "macros: the top row ends %.1f um below the core edge, under %.1f um" [expr {$core_top - $y}] $macro_channel]
  }
  puts [format "macros: %d rows from %.2f um, the top row %.2f um below the core edge" [llength $macro_rows] \
    [lindex $row_ys 0] [expr {$core_top - $y}]]
} else {
  # The south row sits one channel above the core edge and the north row one
  # channel below it. The lookup band lies between the south row and the lower
  # half of the middle double row, whose upper half follows after a small gap.
  lassign $macro_rows south lower upper north
  set south_y [snap_up [expr {$core_bottom + $macro_channel}] $row_height]
  set lower_y [snap_up [expr {$south_y + [row_height_of [concat [lindex $south 2] [lindex $south 3]]] + $lookup_band}] $row_height]
  set upper_y [snap_up [expr {$lower_y + [row_height_of [concat [lindex $lower 2] [lindex $lower 3]]] + $middle_gap}] $row_height]
  set north_height [row_height_of [concat [lindex $north 2] [lindex $north 3]]]
  set north_y [expr {floor(($core_top - $macro_channel - $north_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
  set upper_top [expr {$upper_y + [row_height_of [concat [lindex $upper 2] [lindex $upper 3]]]}]
  set main_band [expr {$north_y - $upper_top}]
  if {$main_band < $main_band_min} {
    error [format "macros: main band of %.1f um is under %.1f um" $main_band $main_band_min]
  }
  puts [format "macros: lookup band %.1f um, main band %.1f um" [expr {$lower_y - $south_y - [row_height_of [lindex $south 2]]}] $main_band]
  set row_ys [list $south_y $lower_y $upper_y $north_y]
}

# PLACE
set placed {}
set neighbours {}
foreach macro_row $macro_rows y $row_ys {
  lassign $macro_row row_name orient west_macros east_macros
  set x [expr {$core_left + $macro_channel}]
  set previous {}
  foreach name $west_macros {
    set inst [find_macro $name]
    set x [expr {$core_left + [snap_up [expr {$x - $core_left}] $site_width]}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {$previous ne ""} {
      lappend neighbours [list $previous $inst]
    }
    set previous $inst
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $macro_channel}]
  }
  set x [expr {$core_right - $macro_channel}]
  set previous {}
  foreach name [lreverse $east_macros] {
    set inst [find_macro $name]
    set x [expr {$x - [um [[$inst getMaster] getWidth]]}]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-9) * $site_width}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {$previous ne ""} {
      lappend neighbours [list $inst $previous]
    }
    set previous $inst
    set x [expr {$x - $macro_channel}]
  }
}

if {[info exists macro_places]} {
  foreach place $macro_places {
    lassign $place name orient side offset y
    set inst [find_macro $name]
    set width [um [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x [expr {$core_left + [snap_up $offset $site_width]}]
    } elseif {$side eq "east"} {
      set x [expr {$core_left + floor(($core_right - $offset - $width - $core_left) / $site_width + 1e-9) * $site_width}]
    } else {
      error "macros: $name is placed from the $side edge, not west or east"
    }
    set y [expr {$core_bottom + [snap_up $y $row_height]}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  # Macros level with each other and less than a logic gap apart get a wire channel between them
  foreach first $placed {
    foreach second $placed {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set between 0
        foreach other $placed {
          set c [$other getBBox]
          if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < [$a yMax] && [$a yMin] < [$c yMax]} {
            set between 1
          }
        }
        if {!$between} {
          lappend neighbours [list $first $second]
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macros: [$inst getName] has no place in the macro rows"
  }
}

# OVERLAPS
foreach first $placed {
  foreach second $placed {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between neighbouring macros and along the core edge are for
# wires. Cells there are held to a low density, so that global routes can get
# through. The central gaps of the south and north rows stay free for the
# logic next to the pads.
set strips {}
set reach [expr {1.5 * $macro_channel}]
foreach inst $placed {
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  if {$left - $core_left < $reach} {
    lappend strips [list $core_left $bottom $left $top]
  }
  if {$core_right - $right < $reach} {
    lappend strips [list $right $bottom $core_right $top]
  }
  if {$bottom - $core_bottom < $reach} {
    lappend strips [list $left $core_bottom $right $bottom]
  }
  if {$core_top - $top < $reach} {
    lappend strips [list $left $top $right $core_top]
  }
}
foreach pair $neighbours {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[info exists logic_gap_min] && [um [expr {[$east_box xMin] - [$west_box xMax]}]] >= $logic_gap_min} {
    continue
  }
  lappend strips [list [um [$west_box xMax]] [um [expr {max([$west_box yMin], [$east_box yMin])}]] \
    [um [$east_box xMin]] [um [expr {min([$west_box yMax], [$east_box yMax])}]]]
}
foreach strip $strips {
  create_blockage -region $strip -max_density $channel_density
}

# UNIT GUIDES
# The port units and the clock muxes stay next to their pads: egress A under
# the gap of the north row, egress B on the east edge of the main band,
# ingress on its west edge, and the SPI slave and clock muxes above the gap of
# the south row. Other cells may share these regions.
# Stacked rows take their guides from the settings, in microns from the core's lower left corner.
if {[info exists unit_guide_boxes]} {
  set guides {}
  dict for {guide box} $unit_guide_boxes {
    lassign $box left bottom right top
    lappend guides $guide [list [expr {$core_left + $left}] [expr {$core_bottom + $bottom}] \
      [expr {$core_left + $right}] [expr {$core_bottom + $top}]]
  }
} else {
  set centre [expr {($core_left + $core_right) / 2}]
  set south_top [expr {$south_y + [row_height_of [concat [lindex $south 2] [lindex $south 3]]]}]
  set size $unit_guide_size
  set guides [list \
    ega_guide [list [expr {$centre - $size}] [expr {$north_y - $size}] [expr {$centre + $size}] [expr {$north_y - $macro_halo}]] \
    egb_guide [list [expr {$core_right - $size}] [expr {$upper_top + $macro_halo}] $core_right [expr {$north_y - $macro_halo}]] \
    ing_guide [list $core_left [expr {$upper_top + $macro_halo}] [expr {$core_left + $size}] [expr {$north_y - $macro_halo}]] \
    spi_guide [list [expr {$centre - $size}] [expr {$south_top + $macro_halo}] [expr {$centre + $size}] [expr {$south_top + $size}]]]
}
foreach {guide box} $guides {
  set region [odb::dbRegion_create $block $guide]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $guide]
  set members 0
  foreach unit [dict get $unit_guides $guide] {
    foreach inst [$block getInsts] {
      if {[regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "macros: no instance of [dict get $unit_guides $guide] for $guide"
  }
  puts "macros: $guide holds $members instances"
}

# COLLAR GUIDES
# A release may hold the collars of some macros (collar_guides) in front of their pin edges, collar_guide_depth
# microns deep and as wide as the macro, so that their capture registers stay at the pins however the rest is
# placed.
if {[info exists collar_guides]} {
  foreach macro_name $collar_guides {
    set inst [$block findInst u_core.$macro_name.u_macro]
    if {$inst eq "NULL"} {
      error "macros: no macro u_core.$macro_name.u_macro for its collar guide"
    }
    set wrapper u_core.$macro_name
    set pins_low Inf
    set pins_high -Inf
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_low [expr {min($pins_low, [$pin_box yMin])}]
      set pins_high [expr {max($pins_high, [$pin_box yMax])}]
    }
    set macro_box [$inst getBBox]
    set depth [dbu $collar_guide_depth]
    if {$pins_high - [$macro_box yMin] < [$macro_box yMax] - $pins_low} {
      set box [list [$macro_box xMin] [expr {[$macro_box yMin] - $depth}] [$macro_box xMax] [$macro_box yMin]]
    } else {
      set box [list [$macro_box xMin] [$macro_box yMax] [$macro_box xMax] [expr {[$macro_box yMax] + $depth}]]
    }
    set guide "[lindex [split $wrapper .] end]_collar_guide"
    set region [odb::dbRegion_create $block $guide]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $guide]
    set members 0
    set prefix "${wrapper}_collar."
    foreach other [$block getInsts] {
      if {[string first $prefix [$other getName]] == 0} {
        $group addInst $other
        incr members
      }
    }
    if {$members == 0} {
      error "macros: no instance of ${wrapper}_collar for $guide"
    }
    puts "macros: $guide holds $members instances in [lmap value $box {um $value}]"
  }
}

write_stage
