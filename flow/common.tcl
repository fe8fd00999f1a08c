source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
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
