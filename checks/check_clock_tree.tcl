source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

foreach name {DEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set def_file $::env(DEF)
set sdc_file $::env(SDC)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $sdc_file]]}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set label "$mode/$corner"
foreach path [list $def_file $sdc_file] {
  if {![file readable $path]} {
    give_up "$label: cannot read $path"
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Lead of each SRAM clock pin over the registers at the macro's pins, in ns. Input hold
# sets the least lead and the hold of the A_DOUT capture registers the most.
set sram_lead_window {slow {0.65 4.0} fast {0.24 2.23}}
set near_levels 4               ;# cells between a register and an SRAM pin, delay cells included

# The lead window is derived for the slow and fast corners alone, so the typical corner reads the
# arrivals and the clock-path slew without it.
if {![info exists corner_libs($corner)]} {
  give_up "corner $corner is none of [array names corner_libs]"
}
set lead_checked [dict exists $sram_lead_window $corner]
if {$lead_checked} {
  lassign [dict get $sram_lead_window $corner] lead_min lead_max
} elseif {$corner ne "typ"} {
  give_up "corner $corner has no SRAM lead window and is not the typical corner"
}

# A script error is a failure of the check, with its message.
set failures {}
if {[catch {
  # DESIGN
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_def $def_file
  set block [ord::get_db_block]

  # Every set_max_transition -clock_path of the SDC is recorded on its way to the timer.
  set clock_slew_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set edges [lmap edge {rise fall} { if {"-$edge" in $args} { set edge } else { continue } }]
      if {[llength $edges] == 0} {
        set edges {rise fall}
      }
      set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
      lappend ::clock_slew_limits [list $value $edges [lindex $args end]]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  if {[catch {read_sdc $sdc_file} message]} {
    give_up "$label: $sdc_file: $message"
  }
  rename set_max_transition {}
  rename sdc_set_max_transition set_max_transition
  set_propagated_clock [all_clocks]

  # The lead window holds for nominal delays, so the derates come off for the measurement.
  unset_timing_derate

  # PARASITICS
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
      give_up "$label: cannot read $spef_file"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
    if {$divider ne "/"} {
      give_up "$label: $spef_file divides names with '$divider', not '/'"
    }
    read_spef $spef_file
    set parasitics "read from $spef_file"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set parasitics "extracted from the routed DEF"
  } else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement, since the DEF has no signal wires"
  }

  proc fail {message} {
    lappend ::failures $message
  }

  # CLOCK ARRIVALS
  # Latency of the rising transition at a pin for each clock, in ns from the source edge
  # that causes it. A register behind an inverted clock gets its rise from the falling edge.
  proc latencies {pin} {
    sta::redirect_string_begin
    report_arrival -digits 5 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
      if {![regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f} [string trim $line] -> name edge late]} {
        continue
      }
      if {![string is double -strict $late] || [dict exists $found $name]} {
        continue
      }
      set waveform [[get_clocks $name] waveform]
      set start [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
      dict set found $name [expr {$late - [sta::time_sta_ui $start]}]
    }
    return $found
  }

  set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]

  set macro_pins {}
  set register_latency {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrivals [latencies $pin]
    if {[dict size $arrivals] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set macro_pins [get_full_name $pin] $arrivals
      continue
    }
    dict for {name value} $arrivals {
      dict lappend register_latency $name [list $value [get_full_name $pin]]
    }
  }
  if {[dict size $register_latency] == 0} {
    give_up "$label: no register clock pin has an arrival"
  }

  # INSERTION AND SKEW
  puts "check_clock_tree: $label, parasitics $parasitics"
  puts [format "%-12s %8s %10s %10s %8s  %s" clock registers "min (ns)" "max (ns)" "skew" "latest register"]
  foreach clock $clock_names {
    if {![dict exists $register_latency $clock]} {
      puts [format "%-12s %8d %10s %10s %8s" $clock 0 - - -]
      continue
    }
    set sorted [lsort -real -index 0 [dict get $register_latency $clock]]
    set earliest [lindex $sorted 0 0]
    set latest [lindex $sorted end 0]
    puts [format "%-12s %8d %10.3f %10.3f %8.3f  %s" $clock [llength $sorted] $earliest $latest \
      [expr {$latest - $earliest}] [lindex $sorted end 1]]
  }
  if {[llength $unclocked] > 0} {
    puts "check_clock_tree: $label, [llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 2]"
  }

  # SRAM CLOCK LEAD
  # Registers that reach a macro input, or that A_DOUT reaches, within a few cells are the
  # ones whose hold and capture the lead was designed for.
  set macros [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst getName } else { continue }
  }]]
  if {[llength $macros] == 0} {
    fail "$label: the design has no SRAM"
  }
  if {!$lead_checked} {
    set macros {}
    puts "check_clock_tree: $label, the SRAM clock lead is not judged at this corner"
  } else {
    puts [format "%-28s %-8s %10s %9s %9s %9s %9s" macro clock "A_CLK (ns)" registers "lead min" "lead max" "window"]
  }
  foreach name $macros {
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set near [concat \
      [get_fanin -to $inputs -flat -startpoints_only -only_cells -levels $near_levels] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells -levels $near_levels]]
    set register_pins {}
    foreach other $near {
      set inst [sta::sta_to_db_inst $other]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $other -filter "is_register_clock == 1"] {
        dict set register_pins [get_full_name $pin] $pin
      }
    }
    set clock_pin "$name/A_CLK"
    if {![dict exists $macro_pins $clock_pin]} {
      fail "$label: $clock_pin has no clock"
      continue
    }
    dict for {clock sram_latency} [dict get $macro_pins $clock_pin] {
      set leads {}
      dict for {pin_name pin} $register_pins {
        set arrivals [latencies $pin]
        if {[dict exists $arrivals $clock]} {
          lappend leads [expr {[dict get $arrivals $clock] - $sram_latency}]
        }
      }
      if {[llength $leads] == 0} {
        fail "$label: no register at the pins of $name runs on $clock"
        continue
      }
      set least [tcl::mathfunc::min {*}$leads]
      set most [tcl::mathfunc::max {*}$leads]
      puts [format "%-28s %-8s %10.3f %9d %9.3f %9.3f %4.2f-%.2f" $name $clock $sram_latency [llength $leads] \
        $least $most $lead_min $lead_max]
      if {$least < $lead_min || $most > $lead_max} {
        fail [format "%s: %s is clocked %.3f to %.3f ns ahead of its registers on %s, outside %.2f to %.2f ns" \
          $label $name $least $most $clock $lead_min $lead_max]
      }
    }
  }

  # CLOCK-PATH SLEW
  # Every pin of each clock's network from its source to the register clock pins, less the
  # pad side of the pads, whose slew is the board's.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    dict set port_nets [[$bterm getNet] getName] 1
  }
  if {[llength $clock_slew_limits] == 0} {
    puts "check_clock_tree: $label, the SDC sets no clock-path slew limit"
  }
  foreach limit $clock_slew_limits {
    lassign $limit value edges objects
    set clocks {}
    foreach object $objects {
      if {[sta::object_type $object] eq "Clock"} {
        lappend clocks $object
      } else {
        set clocks [all_clocks]
        break
      }
    }
    foreach clock $clocks {
      set sources [$clock sources]
      if {[llength $sources] == 0} {
        continue
      }
      # A forwarded clock is defined on its output port, and its path on chip belongs to the master.
      set forwarded 1
      foreach source $sources {
        if {![$source is_top_level_port] || [get_property [get_ports [get_full_name $source]] direction] ne "output"} {
          set forwarded 0
        }
      }
      if {$forwarded} {
        continue
      }
      set checked 0
      set worst 0.0
      set worst_pin ""
      set over {}
      foreach pin [get_fanout -from $sources -flat] {
        if {[$pin is_pwr_gnd] || [$pin is_top_level_port] || ![sta::is_clock $pin]} {
          continue
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne "" && [dict exists $port_nets [get_full_name $net]]} {
          continue
        }
        incr checked
        set slew [tcl::mathfunc::max {*}[lmap edge $edges {get_property $pin slew_max_$edge}]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $value} {
          lappend over [format "%s %.3f" [get_full_name $pin] $slew]
        }
      }
      puts [format "check_clock_tree: %s, clock-path slew of %s at %d pins, worst %.3f ns at %s, limit %.3f ns" \
        $label [get_name $clock] $checked $worst $worst_pin $value]
      if {$checked == 0} {
        fail "$label: the network of [get_name $clock] has no pin to measure"
      }
      if {[llength $over] > 0} {
        fail "$label: [llength $over] pins of [get_name $clock] are over the clock-path slew limit of $value ns, such as [lrange $over 0 4]"
      }
    }
  }
} message]} {
  give_up "$label: $message"
}

# RESULT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_clock_tree: FAIL $failure"
  }
  exit 1
}
puts "check_clock_tree: PASS $label"
