source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(VIEWS)
set failures {}

# Pad-ring cells without a Liberty view, linked as black boxes.
set passive_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
# The netlist ties the supply pads' bond pads to constants, so these nets have no wire in the SPEF.
set constant_nets {one_ zero_}

proc fail {message} {
  lappend ::failures $message
  puts "read_views: FAIL $message"
}

# Runs a command and returns what it reported. An error counts as a failure.
proc run_captured {label command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$code} {
    fail "$label: $result"
  }
  return $report
}

proc warnings {report} {
  return [lsearch -all -inline -regexp [split $report \n] {^(Warning|Error)}]
}

proc slack_ns {value} {
  return [format %.3f [expr {1e9 * $value}]]
}

proc finish {label} {
  if {[llength $::failures]} {
    puts "read_views: $label: [llength $::failures] failures"
    exit 1
  }
  puts "read_views: $label: passed"
}

switch $::env(VIEW) {
  netlist {
    set mode $::env(MODE)
    set corner $::env(TIMING_CORNER)
    set spef $views/${design_top}_$corner.spef

    # NETLIST
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
    set report [run_captured "netlist" [list read_verilog $views/$design_top.v]]
    append report [run_captured "link" [list link_design $design_top]]
    foreach line [warnings $report] {
      set module ""
      regexp {module (\S+) not found} $line -> module
      set passive 0
      foreach pattern $passive_cells {
        if {[string match $pattern $module]} {
          set passive 1
        }
      }
      if {!$passive} {
        fail "netlist: $line"
      }
    }
    puts "read_views: netlist has [llength [get_cells *]] instances and [llength [get_nets *]] nets"

    # PARASITICS
    foreach line [warnings [run_captured "SPEF" [list read_spef $spef]]] {
      fail "SPEF: $line"
    }
    # Spare cells' outputs, and those of cells that a metal-only change left without a load, are open by design.
    # READ_VIEWS_SPARES names them by patterns.
    set report [run_captured "annotation" {report_parasitic_annotation -report_unannotated}]
    set spares [expr {[info exists ::env(READ_VIEWS_SPARES)] ? $::env(READ_VIEWS_SPARES) : ""}]
    set open_spares 0
    set kind ""
    foreach line [split $report "\n"] {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
        continue
      }
      if {$kind ne "unannotated"} continue
      foreach pattern $spares {
        if {[string match $pattern [string trim $line]]} {
          incr open_spares
          break
        }
      }
    }
    set unannotated {}
    foreach kind {unannotated {partially unannotated}} {
      if {![regexp "Found (\\d+) $kind drivers" $report -> count]} {
        set count "an unknown number of"
      } elseif {$kind eq "unannotated"} {
        set count [expr {$count - $open_spares}]
      }
      lappend unannotated "$count $kind"
      if {$count ne "0"} {
        fail "SPEF $corner leaves $count drivers $kind"
      }
    }
    if {$open_spares} {
      lappend unannotated "$open_spares open spare outputs"
    }

    # A net with no driver pin escapes that report, so every net is looked up in the SPEF by name too.
    set spef_nets [dict create]
    set names [dict create]
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
      if {[string index $line 0] ne "*"} {
        continue
      }
      if {[string match {[*]D_NET *} $line]} {
        set net [lindex [split $line] 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        dict set spef_nets [string map {\\ {}} $net] 1
      } elseif {[string is digit -strict [string index $line 1]] && [llength [split $line]] == 2} {
        dict set names {*}[split $line]
      }
    }
    close $channel
    set missing {}
    foreach net [get_nets *] {
      set name [string map {\\ {}} [get_full_name $net]]
      if {![dict exists $spef_nets $name] && $name ni $constant_nets} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      fail "SPEF $corner has no parasitics for [llength $missing] nets: [lrange $missing 0 9]"
    }
    puts "read_views: SPEF $corner: [dict size $spef_nets] nets, drivers [join $unannotated {, }],\
      [llength $missing] nets missing, constant nets left out: $constant_nets"

    # CONSTRAINTS
    # A hand-off SDC must read alone, so it may source no other file.
    set channel [open $views/sdc/$mode.sdc]
    set constraints [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s.*$} $constraints line]} {
      fail "SDC $mode is not self-contained: $line"
    }
    foreach line [warnings [run_captured "SDC $mode" [list read_sdc $views/sdc/$mode.sdc]]] {
      fail "SDC $mode: $line"
    }
    set_propagated_clock [all_clocks]

    # SLACK
    # For the record only, since sign-off extracts and times the layout itself.
    puts "read_views: $mode $corner setup WNS [slack_ns [sta::worst_slack_cmd max]] ns,\
      hold WNS [slack_ns [sta::worst_slack_cmd min]] ns"
    finish "netlist, SPEF and $mode constraints at $corner"
  }

  liberty {
    set corner $::env(TIMING_CORNER)
    set board $::env(BOARD)

    # MODEL ON THE BOARD
    set report [run_captured "Liberty" [list read_liberty $views/${design_top}_$corner.lib]]
    append report [run_captured "board" [list read_verilog $board/board.v]]
    append report [run_captured "link" {link_design board}]
    append report [run_captured "board constraints" [list read_sdc $board/board.sdc]]
    foreach line [warnings $report] {
      fail "model: $line"
    }

    # PORT BUDGETS
    set channel [open $board/budgets.txt]
    set budgets [split [string trim [read $channel]] \n]
    close $channel
    foreach budget $budgets {
      lassign $budget port direction clock max_delay min_delay
      set figures {}
      foreach delay {max min} check {setup hold} {
        set ends [find_timing_paths -through [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
          fail "$port: the model has no $check arc against $clock"
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set against [get_full_name [get_property $end endpoint_clock]]
        if {$direction eq "input"} {
          set against [get_full_name [get_property $end startpoint_clock]]
        }
        lappend figures "$check [format %.3f $slack]"
        if {$against ne $clock} {
          fail "$port: $check is timed against $against, the budget against $clock"
        }
        if {$slack < 0} {
          fail "$port: $check misses the budget ($direction delay $max_delay max, $min_delay min against $clock)\
            by [format %.3f [expr {-$slack}]] ns"
        }
      }
      puts "read_views: $corner $port $direction delay $max_delay / $min_delay against $clock: [join $figures {, }]"
    }
    finish "Liberty model at $corner against the pad list's budgets"
  }

  gds {
    # KLayout writes the GDS, so Magic reads it too. The cells placed in the top cell are counted by master for
    # the comparison with KLayout's reading.
    gds readonly true
    gds read $views/$design_top.gds
    set tops [cellname list topcells]
    if {$design_top ni $tops} {
      fail "GDS: no top cell $design_top among $tops"
      finish "GDS in Magic"
    }
    load $design_top
    set placed [dict create]
    foreach use [cellname list childinst $design_top] {
      if {![regexp {^(.+)_[0-9]+(\\?\[.*)?$} $use -> master]} {
        set master $use
      }
      dict incr placed $master
    }
    set channel [open $::env(GDS_CELLS) w]
    dict for {master count} $placed {
      puts $channel "$master $count"
    }
    close $channel
    puts "read_views: Magic reads [dict size $placed] cells placed [tcl::mathop::+ {*}[dict values $placed]] times\
      in $design_top"
    finish "GDS in Magic"
  }

  default {
    error "read_views: unknown view $::env(VIEW)"
  }
}
