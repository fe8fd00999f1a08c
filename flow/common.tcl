source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
# A stage that sets stage_corners before it sources this file times those corners together. TIMING_CORNER in the
# environment picks a single one.
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib $corner_libs($corner) {
      # Sign-off times the cells with the platform's copy of their library, whose pins have one capacitance where
      # the kit's have a range (the late side then reads the larger). The ECO stage reads that copy too where the
      # release times the routed wires as sign-off does.
      if {[info exists stage_signoff_libs] && [llength $eco_signoff_timing] && [string match sg13g2_stdcell_* [file tail $lib]]} {
        set lib $platform_dir/lib/[file tail $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
} elseif {[info exists ::env(TIMING_CORNER)]} {
  foreach lib $corner_libs($::env(TIMING_CORNER)) {
    read_liberty $lib
  }
} else {
  foreach lib $lib_files {
    read_liberty $lib
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round up to a whole number of steps.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Architecture names (u_vpdir) stand for the SRAM instance of that wrapper.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc read_stage {} {
  read_db $::env(IN).odb
  read_sdc $::env(FLOW_SDC)
}

proc write_stage {} {
  write_db $::env(OUT).odb
  write_def $::env(OUT).def
}

# Worst slack and total negative slack of setup and hold at each corner of the session, in ns.
proc report_stage_timing {label} {
  foreach corner [sta::corners] {
    set figures {}
    foreach min_max {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $corner $min_max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]
    }
    puts [format "timing: %s %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $label [$corner name] {*}$figures]
  }
  report_clock_skew -digits 3
}

# Constraints for repair from the clock tree on. The egress outputs are left out
# of hold repair where both corners are loaded, since the forwarded clocks then
# take the slow corner's latency at the fast one too; they are balanced with one
# corner alone. The scan inputs reach the first flop of a chain in any domain, and
# the flow constraints bound those paths as crossings from the cell-bus clocks,
# which leaves no room for the hold delay that shift needs. Functional use has no
# such path, so their setup is left out.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if {[llength [sta::corners]] > 1} {
    set_false_path -hold -to [get_ports $::forwarded_outputs]
  }
  set_false_path -setup -from [get_ports $::scan_inputs] -to [get_clocks {egr_clk spi_sclk}]
  set_false_path -setup -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks {ing_clk egr_clk}]
}

# ROUTED PARASITICS
# A session's own extraction reads the cut resistances that setRC.tcl leaves in the database (2 ohms against the
# LEF's 20) and gives both corners one capacitance. A release may have the wires extracted as sign-off does instead
# (eco_signoff_timing): by the open extractor on a DEF of the session, with the LEF's cuts, and read at each corner
# with that corner's capacitance factor.
proc read_routed_parasitics {base} {
  if {![llength $::eco_signoff_timing]} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
    return
  }
  write_def $base.def
  set script [open $base.tcl w]
  foreach lef [concat [list $::tech_lef] $::lef_files] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $base.def]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::rcx_rules]
  puts $script [list write_spef $base.spef]
  close $script
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $base.tcl >& $base.log

  set file [open $base.spef]
  set text [read $file]
  close $file
  regexp {\*C_UNIT ([0-9.eE+-]+) (\w+)} $text -> unit_value unit_name
  foreach corner [sta::corners] {
    set name [$corner name]
    set scaled [expr {$unit_value * [dict get $::eco_signoff_timing $name]}]
    set file [open $base.$name.spef w]
    puts -nonewline $file [regsub {\*C_UNIT [^\n]*} $text "*C_UNIT $scaled $unit_name"]
    close $file
    read_spef -corner $name $base.$name.spef
    file delete $base.$name.spef
  }
  file delete $base.def
}
