set usage "tclsh checks/check_floorplan.tcl FLOORPLAN.def PLACED.def SCAN_CHAINS.txt"
if {[llength $argv] != 3} {
  puts stderr "usage: $usage"
  exit 2
}
lassign $argv floorplan_def placed_def chain_report
source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
set target_utilization 56.0
set utilization_tolerance 2.0   ;# points, for netlist changes after the outline is frozen
set target_aspect 1.15
set target_channel 40.0
set pin_side_space 100.0        ;# free core in front of an SRAM pin edge
set target_chains 8
set chain_spread 0.10
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_signal_layer Metal5
set pad_sides {
  west  {ing_clk ing_data[0] ing_data[1] ing_data[2] ing_data[3] ing_data[4] ing_data[5] ing_data[6]
         ing_data[7] ing_soc ing_tag[0] ing_tag[1] ing_valid ing_stall}
  north {ega_clk ega_data[0] ega_data[1] ega_data[2] ega_data[3] ega_data[4] ega_data[5] ega_data[6]
         ega_data[7] ega_soc ega_tag[0] ega_tag[1] ega_valid ega_stall}
  east  {egb_clk egb_data[0] egb_data[1] egb_data[2] egb_data[3] egb_data[4] egb_data[5] egb_data[6]
         egb_data[7] egb_soc egb_tag[0] egb_tag[1] egb_valid egb_stall}
  south {core_clk egr_clk spi_sclk spi_cs_n spi_mosi rst_n test_mode scan_en spi_miso irq}
}
set supply_sides {
  west  {sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1 sg13g2_IOPadVdd 1 sg13g2_IOPadVss 0}
  north {sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1 sg13g2_IOPadVdd 0 sg13g2_IOPadVss 1}
  east  {sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1 sg13g2_IOPadVdd 1 sg13g2_IOPadVss 0}
  south {sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2 sg13g2_IOPadVdd 1 sg13g2_IOPadVss 2}
}
set pads_per_side 17

# A release with an outline of its own names the targets it changes
if {[info exists floorplan_check_targets]} {
  dict for {name value} $floorplan_check_targets {
    set $name $value
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc read_file {path} {
  if {![file readable $path]} {
    puts "check_floorplan: FAIL cannot read $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LEF
# Class, size and the box of the signal pins of every cell and site.
proc read_lef {path} {
  set macro ""
  set pin ""
  foreach line [split [read_file $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        if {[llength $words] != 2} {
          continue
        }
        set macro [lindex $words 1]
        set ::lef_class($macro) ""
        set ::lef_pins($macro) {}
      }
      SITE {
        if {$macro eq "" && [llength $words] == 2} {
          set macro [lindex $words 1]
          set ::lef_class($macro) SITE
          set ::lef_pins($macro) {}
        }
      }
      CLASS {
        if {$macro ne "" && $pin eq ""} {
          set ::lef_class($macro) [lindex $words 1]
        }
      }
      SIZE {
        if {$macro ne "" && $pin eq ""} {
          set ::lef_size($macro) [list [lindex $words 1] [lindex $words 3]]
        }
      }
      PIN {
        set pin [lindex $words 1]
        set use SIGNAL
      }
      USE {
        if {$pin ne ""} {
          set use [lindex $words 1]
        }
      }
      RECT {
        if {$pin ne "" && $use eq "SIGNAL"} {
          lappend ::lef_pins($macro) [lrange $words 1 4]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
}

# DEF
# Die, rows, components and the placed terminals of the ports, in microns.
proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < $start} {
    return ""
  }
  set start [string first ";" $text $start]
  return [string range $text [expr {$start + 1}] $end]
}

proc read_def {path} {
  set text [read_file $path]
  set design [dict create components {} ports {} rows {}]
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    puts "check_floorplan: FAIL $path has no units"
    exit 1
  }
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  dict set design die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
  foreach line [split [string range $text 0 [string first "\nCOMPONENTS " $text]] "\n"] {
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
      dict lappend design rows [list [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double($x + $count * $step) / $units}]]
    }
  }
  foreach statement [split [section $text COMPONENTS] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
      set place {}
      if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
        set place [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orient $status]
      }
      dict set design components $name [list $master $place]
    }
  }
  foreach statement [split [section $text PINS] ";"] {
    if {[regexp {^\s*-\s+(\S+)} $statement -> name]
        && [regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
      dict set design ports $name [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  return $design
}

# Box of a placed component, turned as DEF places it.
proc placed_box {master place} {
  lassign $::lef_size($master) width height
  lassign $place x y orient
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Edge of a macro that holds its signal pins, after orientation.
proc pin_edge {master orient} {
  lassign $::lef_size($master) width height
  set edges {bottom 0 top 0 left 0 right 0}
  foreach rect $::lef_pins($master) {
    lassign $rect x0 y0 x1 y1
    if {$y0 < 1e-3} { dict incr edges bottom }
    if {$y1 > $height - 1e-3} { dict incr edges top }
    if {$x0 < 1e-3} { dict incr edges left }
    if {$x1 > $width - 1e-3} { dict incr edges right }
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
  if {$orient in {FS S}} {
    set edge [dict get {bottom top top bottom left left right right} $edge]
  }
  if {$orient in {FN S}} {
    set edge [dict get {bottom bottom top top left right right left} $edge]
  }
  return $edge
}

foreach lef [concat [list $tech_lef] $lef_files] {
  read_lef $lef
}
set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]

# UTILIZATION AND CORE AT THE FLOORPLAN
set rows [dict get $floorplan rows]
if {[llength $rows] == 0} {
  puts "check_floorplan: FAIL $floorplan_def has no rows"
  exit 1
}
set core_left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set row_height [lindex $::lef_size($core_site) 1]
set core_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set used_area 0.0
dict for {name component} [dict get $floorplan components] {
  set master [lindex $component 0]
  if {![info exists ::lef_class($master)]} {
    fail "component $name has an unknown master $master"
    continue
  }
  if {$::lef_class($master) in {CORE BLOCK}} {
    lassign $::lef_size($master) width height
    set used_area [expr {$used_area + $width * $height}]
  }
}
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at the floorplan is %.1f%%, not %.0f%% within %.1f points" \
    $utilization $target_utilization $utilization_tolerance]
}
set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect > $target_aspect + 1e-6} {
  fail [format "core aspect is 1:%.3f, over 1:%.2f" $aspect $target_aspect]
}

# DIE
lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {abs($die_width - $die_height) > 1e-3} {
  fail [format "die is %.3f x %.3f um, not square" $die_width $die_height]
}
lassign [dict get $floorplan die] fx0 fy0 fx1 fy1
if {abs($fx1 - $die_x1) > 1e-3 || abs($fy1 - $die_y1) > 1e-3} {
  fail "die of the placed design differs from the floorplan"
}

# Once the outline is frozen, die and core keep exactly the settings' size.
if {[llength $frozen_die_side] > 0} {
  if {abs($die_width - $frozen_die_side) > 1e-3} {
    fail [format "die side is %.3f um, not the frozen %.3f um" $die_width $frozen_die_side]
  }
  foreach value [list $core_left $core_bottom $core_right $core_top] frozen $frozen_core_box {
    if {abs($value - $frozen) > 1e-3} {
      fail "core is ($core_left $core_bottom $core_right $core_top), not the frozen ($frozen_core_box)"
      break
    }
  }
}

# MACROS
set macros {}
set cells {}
dict for {name component} [dict get $placed components] {
  lassign $component master place
  if {![info exists ::lef_class($master)]} {
    fail "component $name has an unknown master $master"
    continue
  }
  if {[llength $place] == 0} {
    fail "component $name is not placed"
    continue
  }
  if {$::lef_class($master) eq "BLOCK"} {
    lappend macros [list $name $master $place [placed_box $master $place]]
  } elseif {$::lef_class($master) eq "CORE"} {
    lappend cells [list $name [placed_box $master $place]]
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not nine"
}

set eps 1e-3
foreach macro $macros {
  lassign $macro name master place box
  lassign $place x y orient
  lassign $box left bottom right top
  if {$orient ni {N FS}} {
    fail "macro $name is placed $orient, not R0 or MX"
  }
  foreach {side space} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
                             south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
    if {$space < $target_channel - $eps} {
      fail [format "macro %s lies %.2f um from the %s core edge, under %.0f um" $name $space $side $target_channel]
    }
  }
  set edge [pin_edge $master $orient]

  # Room in front of the pin edge, up to the next macro or the core edge.
  set room [expr {$edge eq "top" ? $core_top - $top : $bottom - $core_bottom}]
  if {$edge in {left right}} {
    fail "macro $name has its pins on the $edge edge"
  }
  foreach other $macros {
    lassign $other other_name other_master other_place other_box
    lassign $other_box other_left other_bottom other_right other_top
    if {$other_name eq $name} {
      continue
    }
    set beside [expr {$other_left < $right && $left < $other_right}]
    set level [expr {$other_bottom < $top && $bottom < $other_top}]
    set first [expr {[string compare $name $other_name] < 0}]
    if {$beside && $level && $first} {
      fail "macro $name overlaps $other_name"
      continue
    }
    if {$level} {
      set gap [expr {max($other_left - $right, $left - $other_right)}]
      if {$gap < $target_channel - $eps && $first} {
        fail [format "macros %s and %s are %.2f um apart side by side" $name $other_name $gap]
      }
    }
    if {$beside} {
      set other_edge [pin_edge $other_master [lindex $other_place 2]]
      if {$other_bottom >= $top} {
        set gap [expr {$other_bottom - $top}]
        set facing [expr {$edge eq "top" || $other_edge eq "bottom"}]
        if {$edge eq "top"} {
          set room [expr {min($room, $gap)}]
        }
      } else {
        set gap [expr {$bottom - $other_top}]
        set facing [expr {$edge eq "bottom" || $other_edge eq "top"}]
        if {$edge eq "bottom"} {
          set room [expr {min($room, $gap)}]
        }
      }

      # Back-to-back macros, whose facing edges hold no pins, may abut.
      if {$facing && $gap < $target_channel - $eps && $first} {
        fail [format "macros %s and %s are %.2f um apart across a pin edge" $name $other_name $gap]
      }
    }
  }
  if {$room < $pin_side_space} {
    fail [format "macro %s has its pins on the %s edge with %.1f um of core in front, under %.0f um" \
      $name $edge $room $pin_side_space]
  }
}

# KEEP-OUTS
if {$macro_halo <= 0} {
  fail "the flow keeps no halo around the macros"
}
foreach cell $cells {
  lassign $cell cell_name cell_box
  lassign $cell_box cell_left cell_bottom cell_right cell_top
  foreach macro $macros {
    lassign [lindex $macro 3] left bottom right top
    if {$cell_left < $right + $macro_halo - $eps && $left - $macro_halo + $eps < $cell_right
        && $cell_bottom < $top + $macro_halo - $eps && $bottom - $macro_halo + $eps < $cell_top} {
      fail "cell $cell_name lies within the halo of [lindex $macro 0]"
    }
  }
}

# PAD SIDES
proc side_of {x y} {
  set distances [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
                      south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}
set ports [dict get $placed ports]
dict for {side names} $pad_sides {
  foreach name $names {
    if {![dict exists $ports $name]} {
      fail "port $name has no placed terminal"
      continue
    }
    set found [side_of {*}[dict get $ports $name]]
    if {$found ne $side} {
      fail "port $name is on the $found side, not the $side side"
    }
  }
}
set expected_ports [llength [concat {*}[dict values $pad_sides]]]
set signal_ports [llength [lmap name [dict keys $ports] {
  if {$name in {VDD VSS IOVDD IOVSS}} { continue } else { set name }
}]]
if {$signal_ports != $expected_ports} {
  fail "$signal_ports signal ports placed, not $expected_ports"
}

set pad_count [dict create west 0 north 0 east 0 south 0]
set supply_count [dict create]
dict for {name component} [dict get $placed components] {
  lassign $component master place
  if {![string match sg13g2_IOPad* $master] || [llength $place] == 0} {
    continue
  }
  lassign [placed_box $master $place] left bottom right top
  set side [side_of [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  dict incr pad_count $side
  dict incr supply_count "$side $master"
}
dict for {side count} $pad_count {
  if {$count != $pads_per_side} {
    fail "$side side holds $count pads, not $pads_per_side"
  }
}
dict for {side masters} $supply_sides {
  dict for {master expected} $masters {
    set count [expr {[dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0}]
    if {$count != $expected} {
      fail "$side side holds $count $master, not $expected"
    }
  }
}

# ROUTING LAYERS
set low [lsearch -exact $signal_layers $signal_layer_min]
set high [lsearch -exact $signal_layers $signal_layer_max]
if {$low < 0 || $high < 0 || $low > $high} {
  fail "signal layers $signal_layer_min to $signal_layer_max lie outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
}
if {$signal_layer_max ne $top_signal_layer} {
  fail "the top signal layer is $signal_layer_max, not $top_signal_layer"
}

# SCAN CHAINS
set lengths [dict create]
set elements [dict create]
foreach line [split [read_file $chain_report] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set lengths $chain $length
  } elseif {[regexp {^element (\d+) \d+ flop } $line -> chain]} {
    dict incr elements $chain
  }
}
if {[dict size $lengths] != $target_chains} {
  fail "[dict size $lengths] scan chains, not $target_chains"
}
set chained 0
dict for {chain length} $lengths {
  set listed [expr {[dict exists $elements $chain] ? [dict get $elements $chain] : 0}]
  if {$listed != $length} {
    fail "scan chain $chain lists $listed flops for a length of $length"
  }
  incr chained $length
}
if {[dict size $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  if {$shortest == 0 || ($longest - $shortest) > $chain_spread * $shortest} {
    fail "scan chains run from $shortest to $longest flops, more than [expr {round(100 * $chain_spread)}]% apart"
  }
}
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach cell $cells {
  set master [lindex [dict get [dict get $placed components] [lindex $cell 0]] 0]
  if {[info exists spare_prefix] && [string match sg13g2_sdf* $master] && [string match ${spare_prefix}* [lindex $cell 0]]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [lindex $cell 0]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops are not scan flops, such as [lrange $plain_flops 0 4]"
}
if {$scan_flops != $chained} {
  fail "$scan_flops scan flops are placed and $chained are on chains"
}

# RESULT
puts [format "check_floorplan: die %.1f um square, core %.1f x %.1f um, aspect 1:%.3f, utilization %.1f%%, %d macros, %d chains of %s flops%s" \
  $die_width $core_width $core_height $aspect $utilization [llength $macros] [dict size $lengths] \
  [join [lsort -integer -unique [dict values $lengths]] /] [expr {$spare_flops > 0 ? ", $spare_flops spare flops off the chains" : ""}]]
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "check_floorplan: FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "check_floorplan: FAIL and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "check_floorplan: PASS"
