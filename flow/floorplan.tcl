source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# AREA OF THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core at %.0f%% %.0f um2" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $core_area]

# LEAST CORE FROM THE MACRO ROWS
# Each macro may lose up to one site to the placement grid, so a site is added for each.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set row_widths {}
set row_heights 0.0
# A release may place its macros one by one (macro_places); the least core then holds each of them from the
# edge that it is placed from.
set macro_row_list [expr {[info exists macro_places] ? {} : $macro_rows}]
foreach row $macro_row_list {
  lassign $row row_name orient west_macros east_macros
  set width $macro_channel
  set height 0.0
  foreach name [concat $west_macros $east_macros] {
    set master [[find_macro $name] getMaster]
    set width [expr {$width + [um [$master getWidth]] + $macro_channel + $site_width}]
    set height [expr {max($height, [um [$master getHeight]])}]
  }
  lappend row_widths $width
  set row_heights [expr {$row_heights + $height}]
}
if {[info exists macro_places]} {
  set least_width 0.0
  set least_height 0.0
  foreach place $macro_places {
    lassign $place name orient side x y
    set master [[find_macro $name] getMaster]
    set least_width [expr {max($least_width, $x + [um [$master getWidth]] + $macro_channel)}]
    set least_height [expr {max($least_height, $y + [um [$master getHeight]] + $macro_channel)}]
  }
} elseif {[llength [lindex $macro_rows 0]] > 4} {
  set least_width [tcl::mathfunc::max {*}$row_widths]
  set least_height [expr {$row_heights + 2 * $macro_channel}]
  foreach row $macro_rows {
    set least_height [expr {$least_height + [lindex $row 4]}]
  }
} else {
  set least_width [tcl::mathfunc::max {*}$row_widths]
  set least_height [expr {$row_heights + 2 * $macro_channel + $lookup_band + $middle_gap + $main_band_min}]
}

# CORE AND DIE
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set bond_master [[ord::get_db] findMaster $bond_pad]
set corner_master [[ord::get_db] findMaster $pad_corner]
set pad_height [um [$pad_master getHeight]]
set bond_height [um [$bond_master getHeight]]
set ring_offset [expr {$seal_ring_room + $bond_height}]
set pad_depth [expr {$ring_offset + $pad_height + $core_to_pads}]

if {[llength $frozen_die_side] == 0} {
  set core_width [expr {max(sqrt($core_area), $least_width)}]
  set core_height [expr {$core_area / $core_width}]
  set core_width [snap_up $core_width $site_width]
  set core_height [snap_up $core_height $row_height]
  set die_side [snap_up [expr {max($core_width, $core_height) + 2 * $pad_depth}] 1.0]
  set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
  set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
  set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
} else {
  set die_side $frozen_die_side
  set core_box $frozen_core_box
  lassign $core_box core_x core_y core_right core_top
  set core_width [expr {$core_right - $core_x}]
  set core_height [expr {$core_top - $core_y}]
}

set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect > $core_aspect_limit} {
  error [format "floorplan: core %.1f x %.1f um has aspect %.3f, over %.2f" $core_width $core_height $aspect $core_aspect_limit]
}
if {$core_width < $least_width || $core_height < $least_height} {
  error [format "floorplan: core %.1f x %.1f um is smaller than the macro rows need (%.1f x %.1f um)" \
    $core_width $core_height $least_width $least_height]
}
if {[lindex $core_box 0] < $pad_depth || [lindex $core_box 1] < $pad_depth} {
  error "floorplan: the core leaves no room for the pad ring"
}

initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core_box -site $core_site
puts [format "floorplan: die %.1f um square, core %.2f x %.2f um at (%.2f, %.2f), aspect %.3f, utilization %.1f%%" \
  $die_side $core_width $core_height $core_x $core_y $aspect \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
# The kit's pad library has no corner site, so the corner rows get one of their own.
make_fake_io_site -name pad_corner_site -width [um [$corner_master getWidth]] -height [um [$corner_master getHeight]]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site -offset $ring_offset

# Pad slots are spread evenly along the core's extent on each side, so that
# every pad faces a straight side of the core ring.
set pad_width [um [$pad_master getWidth]]
lassign $core_box core_left core_bottom core_right core_top
set side_span [dict create west [list $core_bottom $core_top] east [list $core_bottom $core_top] \
  south [list $core_left $core_right] north [list $core_left $core_right]]
dict for {side span} $side_span {
  set slot_pitch [expr {([lindex $span 1] - [lindex $span 0]) / $pad_slots_per_side}]
  if {$slot_pitch < $pad_width + 1.0} {
    error "floorplan: $pad_slots_per_side pads do not fit the $side side with fillers between them"
  }
}

set placed_pads {}
foreach side {west north east south} {
  set names $pad_order($side)
  if {[llength $names] != $pad_slots_per_side} {
    error "floorplan: $side side lists [llength $names] pads"
  }
  set supply_used [dict create]
  for {set slot 0} {$slot < $pad_slots_per_side} {incr slot} {
    set name [lindex $names $slot]
    if {[dict exists $supply_pad_masters $name]} {
      # Supply pads follow the naming rule u_pad_<side>_<net>, numbered where a side has two.
      set pattern "u_pad_${side}_[string tolower $name]"
      set candidates [lsort [lmap inst [$block getInsts] {
        set inst_name [$inst getName]
        if {$inst_name eq $pattern || [string match "${pattern}_\[0-9\]" $inst_name]} { set inst_name } else { continue }
      }]]
      set used [expr {[dict exists $supply_used $name] ? [dict get $supply_used $name] : 0}]
      set inst_name [lindex $candidates $used]
      dict set supply_used $name [expr {$used + 1}]
      if {$inst_name eq ""} {
        error "floorplan: no supply pad $pattern left for slot [expr {$slot + 1}] of the $side side"
      }
      set pad [$block findInst $inst_name]
      if {[[$pad getMaster] getName] ne [dict get $supply_pad_masters $name]} {
        error "floorplan: $inst_name is a [[$pad getMaster] getName], not a $name pad"
      }
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "floorplan: no port $name for the $side side"
      }
      set pads [lmap iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { $iterm getInst } else { continue }
      }]
      if {[llength $pads] != 1} {
        error "floorplan: port $name reaches [llength $pads] pad cells"
      }
      set pad [lindex $pads 0]
      set inst_name [$pad getName]
    }
    lassign [dict get $side_span $side] span_start span_end
    set centre [expr {$span_start + ($slot + 0.5) * ($span_end - $span_start) / $pad_slots_per_side}]
    set location [expr {round($centre - $pad_width / 2)}]
    place_pad -row IO_[string toupper $side] -location $location $inst_name
    lappend placed_pads $inst_name
  }
}

place_corners $pad_corner
foreach side {north east south west} {
  place_io_fill -row IO_[string toupper $side] {*}$pad_fillers
}
connect_by_abutment

# Bond pads sit outside the pad cells, centred on each pad pin, and carry
# the chip's ports.
set pad_pin_box [[lindex [[$pad_master findMTerm pad] getMPins] 0] getBBox]
set bond_x [expr {[um [$pad_pin_box xMin]] + ([um [$pad_pin_box getDX]] - [um [$bond_master getWidth]]) / 2}]
place_bondpad -bond $bond_pad -offset [list $bond_x [expr {-$bond_height}]] $placed_pads
remove_io_rows

set unplaced [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} { $inst getName } else { continue }
}]
if {[llength $unplaced] > 0} {
  error "floorplan: pads left unplaced: [join $unplaced { }]"
}

write_stage
