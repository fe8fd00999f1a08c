set usage "usage: tclsh checks/scan_shift.tcl ?-break CHAIN? NETLIST CHAIN_REPORT WORK_DIR MODEL... -- SIMULATOR ARGUMENTS"
set separator [lsearch -exact $argv --]
set arguments [lrange $argv 0 [expr {$separator - 1}]]
set broken_chain ""
if {[lindex $arguments 0] eq "-break"} {
  set broken_chain [lindex $arguments 1]
  set arguments [lrange $arguments 2 end]
}
if {$separator < 0 || [llength $arguments] < 4 || $separator == [llength $argv] - 1} {
  puts stderr $usage
  exit 2
}
set models [lassign $arguments netlist chain_report work_dir]
set simulator [lrange $argv [expr {$separator + 1}] end]
set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. flow settings.tcl]
set findings {}

proc fail {message} {
  puts stderr "scan shift: FAIL, $message"
  exit 1
}

proc finding {chain message} {
  lappend ::findings [list $chain $message]
  puts "scan shift: chain $chain: $message"
}

foreach file [list $netlist $chain_report {*}$models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# CHAIN REPORT
set lengths {}
set handle [open $chain_report]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chains {
      set summary [dict create {*}$words]
    }
    chain {
      set chain [lindex $words 1]
      set fields [dict create {*}[lrange $words 2 end]]
      if {$chain != [llength $lengths]} {
        fail "chain $chain is out of order in $chain_report"
      }
      if {[dict get $fields scan_in] ne "ing_data\[$chain\]" || [dict get $fields scan_out] ne "ega_data\[$chain\]"} {
        fail "chain $chain does not run from ing_data\[$chain\] to ega_data\[$chain\]"
      }
      lappend lengths [dict get $fields length]
      set report_mux($chain) [lindex [split [dict get $fields mux] /] 0]
      set report_elements($chain) {}
    }
    element {
      lassign $words - chain position type name domain
      lappend report_elements($chain) [list $type $name $domain]
    }
  }
}
close $handle
set chain_count [llength $lengths]
if {$chain_count != 8} {
  fail "$chain_report lists $chain_count chains, not 8"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan shift: report lists $chain_count chains of $shortest to $longest flops, [dict get $summary latches] lockup latches"
if {$longest > 1.1 * $shortest} {
  finding all "chains of $shortest and $longest flops differ by more than 10%"
}

# BROKEN COPY
# Two neighbouring flops of one chain swap their scan inputs. The first then loops on itself and
# the chain loses a flop, which the trace and the simulation must both find.
set handle [open $netlist]
set text [read $handle]
close $handle
if {$broken_chain ne ""} {
  if {![info exists report_elements($broken_chain)]} {
    fail "no chain $broken_chain to break"
  }
  set flops {}
  foreach element $report_elements($broken_chain) {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  set middle [expr {[llength $flops] / 2}]
  set statements {}
  foreach name [lrange $flops $middle [expr {$middle + 1}]] {
    set start [string first " \\$name " $text]
    set end [string first ";" $text $start]
    if {$start < 0 || ![regexp {\.SCD\((\\\S+ |[^()\s]+)\)} [string range $text $start $end] match scan_net]} {
      fail "no scan input of $name in $netlist"
    }
    lappend statements [list $start $end $scan_net]
  }
  lassign $statements first second
  foreach statement [list $second $first] other [list $first $second] {
    lassign $statement start end
    set body [string map [list ".SCD([lindex $statement 2])" ".SCD([lindex $other 2])"] [string range $text $start $end]]
    set text [string replace $text $start $end $body]
  }
  set netlist $work_dir/broken.v
  set handle [open $netlist w]
  puts -nonewline $handle $text
  close $handle
  puts "scan shift: chain $broken_chain broken in $netlist, [lindex $flops $middle] and [lindex $flops $middle+1] swap scan inputs"
}

# NETLIST CONNECTIVITY
set output_pins {Q Q_N X Y GCLK L_HI L_LO p2c}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement match type instance body]} continue
  if {$type in {module input output inout wire}} continue
  set instance [string trimleft $instance \\]
  set cell($instance) $type
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]+)\s*\)} $body] {
    set net [string trimleft $net \\]
    set pin_net($instance,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $instance $pin]
    } else {
      lappend loads($net) [list $instance $pin]
    }
  }
}

proc is_buffer {type} {
  return [regexp {^sg13g2_(buf|dlygate)} $type]
}

# The scan successors of a net, through buffers, delay cells and inverters. Repair after placement
# can hand a scan input the far end of an inverter pair, so the polarity is carried along.
proc scan_sinks {net mux} {
  set sinks {}
  set pending [list $net 0]
  while {[llength $pending] != 0} {
    set pending [lassign $pending net inverted]
    if {![info exists ::loads($net)]} continue
    foreach load $::loads($net) {
      lassign $load instance pin
      set type $::cell($instance)
      if {[is_buffer $type] && $pin eq "A"} {
        lappend pending $::pin_net($instance,X) $inverted
      } elseif {[string match sg13g2_inv_* $type] && $pin eq "A"} {
        lappend pending $::pin_net($instance,Y) [expr {!$inverted}]
      } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $type]) || ($pin eq "D" && [string match sg13g2_dl* $type])
                || ($instance eq $mux && $pin eq "A1")} {
        lappend sinks [list $instance $inverted]
      }
    }
  }
  return $sinks
}

# Clock root and edge of a clock pin, back through buffers, inverters and the clock gate
proc clock_domain {instance pin} {
  set edge rise
  set net $::pin_net($instance,$pin)
  while {[info exists ::driver($net)]} {
    lassign $::driver($net) source
    set type $::cell($source)
    if {[is_buffer $type]} {
      set net $::pin_net($source,A)
    } elseif {[string match sg13g2_inv_* $type]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net $::pin_net($source,A)
    } elseif {[string match sg13g2_*lgcp* $type]} {
      set net $::pin_net($source,CLK)
    } else {
      return $edge:$source
    }
  }
  return $edge:$net
}

proc pad_of {port pin} {
  if {![info exists ::loads($port)]} {
    return ""
  }
  foreach load $::loads($port) {
    lassign $load instance load_pin
    if {$load_pin eq "pad" && [string match sg13g2_IOPad* $::cell($instance)]} {
      return $::pin_net($instance,$pin)
    }
  }
  return ""
}

# CHAIN TRACE
# Each chain is followed from its scan-in pad to its output mux and compared with the report
# element by element. A lockup latch must stand at every change of clock root, clocked like the
# flop before it.
# Spare flops stand on no chain.
set scan_flops 0
set spare_flops 0
set other_flops {}
foreach instance [array names cell] {
  if {[info exists spare_prefix] && [string match sg13g2_sdf* $cell($instance)] && [string match ${spare_prefix}* $instance]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $cell($instance)]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $cell($instance)]} {
    lappend other_flops $instance
  }
}
if {[llength $other_flops] != 0} {
  finding all "[llength $other_flops] flops without scan, such as [lindex $other_flops 0]"
}
set traced_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_of "ing_data\[$chain\]" p2c]
  if {$net eq ""} {
    finding $chain "no input pad on ing_data\[$chain\]"
    continue
  }
  set mux $report_mux($chain)
  set traced {}
  set visited [dict create]
  set ended 0
  while {1} {
    set sinks [scan_sinks $net $mux]
    if {[llength $sinks] != 1} {
      set names [lmap sink [lrange $sinks 0 3] {lindex $sink 0}]
      finding $chain "after [llength $traced] elements the scan path has [llength $sinks] successors ([join $names {, }])"
      break
    }
    lassign [lindex $sinks 0] instance inverted
    if {$inverted} {
      finding $chain "the scan path into $instance is inverted"
      break
    }
    if {$instance eq $mux} {
      set ended 1
      break
    }
    if {[dict exists $visited $instance]} {
      finding $chain "the scan path loops at $instance"
      break
    }
    dict set visited $instance 1
    if {[string match sg13g2_dl* $cell($instance)]} {
      lappend traced [list latch $instance [clock_domain $instance GATE_N]]
    } else {
      lappend traced [list flop $instance [clock_domain $instance CLK]]
    }
    set net $pin_net($instance,Q)
  }

  set flops [llength [lsearch -all -index 0 $traced flop]]
  set latches [llength [lsearch -all -index 0 $traced latch]]
  incr traced_total $flops
  puts "scan shift: chain $chain traced $flops flops and $latches lockup latches, report [lindex $lengths $chain] flops"
  if {!$ended} continue
  if {$flops != [lindex $lengths $chain]} {
    finding $chain "$flops flops traced, [lindex $lengths $chain] in the report"
  }
  if {$traced ne $report_elements($chain)} {
    foreach mine $traced theirs $report_elements($chain) {
      if {$mine ne $theirs} {
        finding $chain "the trace has \"$mine\" where the report has \"$theirs\""
        break
      }
    }
  }

  # Lockup latches
  set previous ""
  foreach element $traced {
    lassign $element type instance domain
    if {$previous ne ""} {
      set root [lindex [split $domain :] 1]
      set previous_root [lindex [split [lindex $previous 2] :] 1]
      if {$type eq "latch" && $domain ne [lindex $previous 2]} {
        finding $chain "lockup latch $instance is clocked $domain, the flop before it $previous_root"
      }
      if {$type eq "flop" && [lindex $previous 0] eq "flop" && $root ne $previous_root} {
        finding $chain "no lockup latch between [lindex $previous 1] ($previous_root) and $instance ($root)"
      }
    }
    set previous $element
  }

  # Scan output through its mux to the pad
  set out_net [pad_of "ega_data\[$chain\]" c2p]
  set reached 0
  set pending [list $pin_net($mux,X)]
  while {[llength $pending] != 0} {
    set pending [lassign $pending next]
    if {$next eq $out_net} {
      set reached 1
    }
    if {![info exists loads($next)]} continue
    foreach load $loads($next) {
      lassign $load instance pin
      if {[is_buffer $cell($instance)] && $pin eq "A"} {
        lappend pending $pin_net($instance,X)
      }
    }
  }
  if {!$reached} {
    finding $chain "$mux does not reach the ega_data\[$chain\] pad through buffers"
  }
}
# A scan flop on no chain is counted here, where no broken chain already accounts for it.
puts "scan shift: $traced_total flops on the traced chains, $scan_flops scan flops in the netlist and $spare_flops spare flops"
if {$traced_total != $scan_flops && [llength $findings] == 0} {
  finding all "$scan_flops scan flops in the netlist, $traced_total on the chains"
}

set handle [open $work_dir/scan_chains.svh w]
puts $handle "localparam int CHAIN_COUNT = $chain_count;"
puts $handle "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
close $handle

# EMPTY MODELS
# Cells that no model defines, such as the bond pads, have no function and become empty modules.
set defined {}
foreach file $models {
  set handle [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    lappend defined $name
  }
  close $handle
}
set handle [open $work_dir/empty_models.v w]
foreach instance [array names cell] {
  set type $cell($instance)
  if {$type in $defined || [info exists pins($type)]} continue
  set pins($type) [lsort -unique [lmap key [array names pin_net $instance,*] {lindex [split $key ,] end}]]
  puts $handle "module $type ([join [lmap pin $pins($type) {set pin "input wire $pin"}] {, }]);\nendmodule"
  puts "scan shift: $type has no model and is taken as empty"
}
close $handle

# RUN
set handle [open $work_dir/files.f w]
puts $handle [join [list +incdir+$work_dir {*}$models $work_dir/empty_models.v [file normalize $netlist] \
  $check_dir/scan_shift_tb.sv] \n]
close $handle
set started [clock seconds]
set status [catch {exec {*}$simulator >& $work_dir/run.log}]
set handle [open $work_dir/run.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp {scan shift:|rror|FATAL} $line]} {
    puts $line
  }
}
puts "scan shift: run [expr {[clock seconds] - $started}] s"

# RESULT
set simulated_failures [lmap {match chain} [regexp -all -inline -line {scan shift: chain (\d+) FAILED} $log] {set chain}]
set simulated_pass [expr {$status == 0 && [regexp -line {scan shift: PASS} $log]}]
set found_chains [lsort -unique [lmap item $findings {lindex $item 0}]]
if {$broken_chain eq ""} {
  if {[llength $findings] != 0} {
    fail "[llength $findings] findings of the trace"
  }
  if {!$simulated_pass} {
    fail "see $work_dir/run.log"
  }
  exit 0
}

# The broken copy must fail in the trace and in the simulation, on that chain alone.
if {$found_chains ne [list $broken_chain]} {
  fail "the trace of the broken copy found chains [join $found_chains {, }], not chain $broken_chain alone"
}
if {$simulated_pass || $simulated_failures ne [list $broken_chain]} {
  fail "the simulation of the broken copy failed chains [join $simulated_failures {, }], not chain $broken_chain alone"
}
puts "scan shift: PASS, the broken chain $broken_chain was found by the trace and failed in the simulation, the other chains passed"
