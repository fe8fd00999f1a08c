source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "check_reset_reach: FAIL $message"
  exit 1
}

foreach name {DEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set def_file $::env(DEF)
set sdc_file $::env(SDC)
set mode [file rootname [file tail $sdc_file]]
foreach path [list $def_file $sdc_file] {
  if {![file readable $path]} {
    give_up "$mode: cannot read $path"
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Registers that rst_n may reach without a synchronizer: the stages of every reset_sync, and the SPI slave,
# whose clock stops between frames.
set allowed_patterns {u_core.u_*_rst.stage* u_core.u_spi_slave.*}
set stage_pattern u_core.u_*_rst.stage*

set failures {}
if {[catch {
  # DESIGN
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
  if {[file extension $def_file] eq ".odb"} {
    read_db $def_file
  } else {
    read_lef $tech_lef
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $def_file
  }
  set block [ord::get_db_block]
  source $sdc_file

  # ENDPOINTS REACHED
  # Every timed path from the reset port, recovery checks included, one per endpoint.
  set paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  # A path also ends where a constant blocks it (the bypass mux's A1 with test_mode at 0): only register,
  # latch, macro and port endpoints count as reached.
  set reached {}
  set blocked 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      dict set reached [get_full_name $pin] [get_full_name $pin]
      continue
    }
    set instance [get_name [get_property $pin instance]]
    set master [[$block findInst $instance] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      incr blocked
      continue
    }
    set register [regsub {\$_DFF\w*$} $instance ""]
    dict set reached $register [get_full_name $pin]
  }

  # JUDGE
  set stages 0
  set foreign {}
  dict for {register pin} $reached {
    set matched 0
    foreach pattern $allowed_patterns {
      if {[string match $pattern $register]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend foreign $pin
    } elseif {[string match $stage_pattern $register]} {
      incr stages
    }
  }
  set expected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $stage_pattern [regsub {\$_DFF\w*$} [$inst getName] ""]]} {
      incr expected
    }
  }
  puts "check_reset_reach: $mode: rst_n reaches [dict size $reached] registers, $stages of $expected\
    reset synchronizer stages, [llength $foreign] other, $blocked paths ended at a constant"
  foreach pin [lrange [lsort $foreign] 0 19] {
    puts "  reached past the synchronizers: $pin"
  }
  if {[llength $foreign] > 0} {
    lappend failures "$mode: rst_n reaches [llength $foreign] registers past the reset synchronizers"
  }
  if {$expected == 0 || $stages != $expected} {
    lappend failures "$mode: rst_n reaches $stages of $expected reset synchronizer stages"
  }
} message]} {
  give_up "$mode: $message"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_reset_reach: FAIL $failure"
  }
  exit 1
}
puts "check_reset_reach: PASS $mode"
