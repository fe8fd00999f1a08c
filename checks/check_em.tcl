source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "check_em: FAIL $message"
  exit 1
}

foreach name {DEF IR_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set def_file $::env(DEF)
set ir_dir $::env(IR_DIR)
set supply_nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]
foreach net $supply_nets {
  lappend current_files $net [file join $ir_dir $net.current.csv]
}
foreach path [concat [list $def_file $tech_lef] [dict values $current_files]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set bucket_size 50.0            ;# um, for the search of shapes

# A script error is a failure of the check, with its message.
set failures {}
if {[catch {
  # LIMITS
  # DCCURRENTDENSITY AVERAGE of the technology LEF, in mA per um of width on a routing
  # layer and in mA per cut on a cut layer. A width table gives the value of the widest
  # entry that the wire reaches.
  set limits {}
  set layer ""
  set setting ""
  set channel [open $tech_lef]
  while {[gets $channel line] >= 0} {
    set line [regsub {#.*} $line ""]
    set words [regexp -all -inline {[^\s;]+} $line]
    if {$setting ne ""} {
      append setting " " $line
    } elseif {[lindex $words 0] eq "LAYER" && [llength $words] == 2 && ![string match {*;*} $line]} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [lindex $words 0] eq "DCCURRENTDENSITY"} {
      set setting $line
    }
    if {$setting eq "" || ![string match {*;*} $line]} {
      continue
    }
    set words [regexp -all -inline {[^\s;]+} $setting]
    set setting ""
    if {[lindex $words 1] ne "AVERAGE"} {
      continue
    }
    if {[llength $words] == 3} {
      dict set limits $layer [list 0.0 [lindex $words 2]]
    } elseif {[lindex $words 2] eq "WIDTH" && "TABLEENTRIES" in $words} {
      set split [lsearch $words TABLEENTRIES]
      set table {}
      foreach width [lrange $words 3 [expr {$split - 1}]] value [lrange $words [expr {$split + 1}] end] {
        lappend table $width $value
      }
      dict set limits $layer $table
    } else {
      give_up "$tech_lef: the DCCURRENTDENSITY of $layer cannot be read"
    }
  }
  close $channel
  if {[dict size $limits] == 0} {
    give_up "$tech_lef has no DCCURRENTDENSITY"
  }

  proc limit_for {layer width} {
    if {![dict exists $::limits $layer]} {
      give_up "$layer has no DCCURRENTDENSITY in $::tech_lef"
    }
    set found ""
    foreach {least value} [dict get $::limits $layer] {
      if {$width + 1e-9 >= $least} {
        set found $value
      }
    }
    return $found
  }

  # DESIGN
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {round($bucket_size * $dbu)}]

  # Cut layer above each routing layer.
  set cut_above {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getUpperLayer] ne "NULL"} {
      set cut [$tech_layer getUpperLayer]
      dict set cut_above [$tech_layer getName] [list [$cut getName] [[$cut getUpperLayer] getName]]
    }
  }

  # SHAPES
  # Wires and vias of each supply net, and the pins of the cells, pads and SRAMs on it,
  # filed in square buckets.
  proc file_shape {net layer x0 y0 x1 y1 value} {
    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
      for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
        lappend ::shapes($net,$layer,$i,$j) [list $x0 $y0 $x1 $y1 $value]
      }
    }
  }

  foreach net $supply_nets {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      give_up "the DEF has no net $net"
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          file_shape $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        set cuts 0
        foreach shape [$via getBoxes] {
          set shape_layer [$shape getTechLayer]
          if {[$shape_layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$shape_layer getName]
          } else {
            file_shape $net [$shape_layer getName] [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
              [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}] 0
          }
        }
        file_shape $net $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
      }
    }
    foreach iterm [$db_net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry tech_layer rect
        if {[$tech_layer getType] eq "ROUTING"} {
          file_shape $net [$tech_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0
        }
      }
    }
  }

  # Width of the metal at a segment, across its direction, in um: at each end the widest
  # shape there, and the narrower of the two ends.
  proc end_width {net layer x y across} {
    set widest 0
    set key "$net,$layer,[expr {$x / $::bucket}],[expr {$y / $::bucket}]"
    if {![info exists ::shapes($key)]} {
      return 0
    }
    foreach shape $::shapes($key) {
      lassign $shape left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set width [expr {$across eq "y" ? $top - $bottom : $across eq "x" ? $right - $left : min($top - $bottom, $right - $left)}]
        set widest [expr {max($widest, $width)}]
      }
    }
    return $widest
  }

  proc segment_width {net layer x0 y0 x1 y1} {
    set across [expr {$y0 == $y1 && $x0 != $x1 ? "y" : $x0 == $x1 && $y0 != $y1 ? "x" : "both"}]
    set width [expr {min([end_width $net $layer $x0 $y0 $across], [end_width $net $layer $x1 $y1 $across])}]
    return [expr {double($width) / $::dbu}]
  }

  # Cuts of the via at a node.
  proc via_cuts {net cut x y} {
    set key "$net,$cut,[expr {$x / $::bucket}],[expr {$y / $::bucket}]"
    if {![info exists ::shapes($key)]} {
      return 0
    }
    set most 0
    foreach shape $::shapes($key) {
      lassign $shape left bottom right top cuts
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set most [expr {max($most, $cuts)}]
      }
    }
    return $most
  }

  # CURRENTS
  # One row a segment or via: both nodes (layer, x and y in um) and the current in A.
  set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
  set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  set row_pattern "^(\\w+),($number),($number),(\\w+),($number),($number),($number)\$"
  puts [format "%-6s %-10s %9s %12s %12s %10s %7s  %s" net layer segments "worst (mA)" "limit (mA)" "share" "unsized" "where"]
  foreach {net path} $current_files {
    set channel [open $path]
    set line_number 0
    set worst {}
    set unsized {}
    set rows 0
    while {[gets $channel line] >= 0} {
      incr line_number
      set line [string trim $line]
      if {$line_number == 1} {
        if {$line ne $header} {
          give_up "$path: line 1 is not the header of a current file: $line"
        }
        continue
      }
      if {$line eq ""} {
        continue
      }
      if {![regexp $row_pattern $line -> layer0 x0 y0 layer1 x1 y1 current]} {
        give_up "$path: line $line_number cannot be read: $line"
      }
      incr rows
      set p0 [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]]
      set p1 [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      set milliamps [expr {abs($current) * 1e3}]
      if {$layer0 eq $layer1} {
        set layer $layer0
        set width [segment_width $net $layer {*}$p0 {*}$p1]
        if {$width == 0} {
          dict incr unsized $layer
          set width [[[ord::get_db_tech] findLayer $layer] getWidth]
          set width [expr {double($width) / $dbu}]
        }
        set allowed [expr {[limit_for $layer $width] * $width}]
        set where [format "%.3f um wide at (%.2f, %.2f)" $width $x0 $y0]
      } else {
        if {[dict exists $cut_above $layer0] && [lindex [dict get $cut_above $layer0] 1] eq $layer1} {
          set layer [lindex [dict get $cut_above $layer0] 0]
        } elseif {[dict exists $cut_above $layer1] && [lindex [dict get $cut_above $layer1] 1] eq $layer0} {
          set layer [lindex [dict get $cut_above $layer1] 0]
        } else {
          give_up "$path: line $line_number joins $layer0 and $layer1, which no single cut layer does"
        }
        set cuts [via_cuts $net $layer {*}$p0]
        if {$cuts == 0} {
          dict incr unsized $layer
          set cuts 1
        }
        set allowed [expr {[limit_for $layer 0] * $cuts}]
        set where [format "%d cuts at (%.2f, %.2f)" $cuts $x0 $y0]
      }
      set share [expr {$milliamps / $allowed}]
      if {![dict exists $worst $layer] || $share > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $share $milliamps $allowed $where]
      }
      dict incr counts $net,$layer
    }
    close $channel
    if {$rows == 0} {
      give_up "$path holds no current"
    }
    foreach layer [lsort [dict keys $worst]] {
      lassign [dict get $worst $layer] share milliamps allowed where
      set missing [expr {[dict exists $unsized $layer] ? [dict get $unsized $layer] : 0}]
      puts [format "%-6s %-10s %9d %12.4f %12.4f %9.1f%% %7d  %s" $net $layer [dict get $counts $net,$layer] \
        $milliamps $allowed [expr {100 * $share}] $missing $where]
      if {$share > 1.0} {
        lappend failures [format "%s on %s carries %.3f mA where %.3f mA is allowed, %s" $net $layer $milliamps $allowed $where]
      }
    }
  }
} message]} {
  give_up $message
}

# RESULT
# A segment whose shape was not found is judged at the layer's least width, and a via at
# one cut, both of which can only overstate its density.
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_em: FAIL $failure"
  }
  exit 1
}
puts "check_em: PASS every segment and via of [join $supply_nets {, }] is within the technology's DC current density"
