source [file join [file dirname [info script]] settings.tcl]

# Worst setup and hold slack at each signal port, with the sign-off run's parasitics, for the pad list
foreach name {DEF SDC CORNER SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(SDC)]]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# DESIGN
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK BY PORT
proc worst {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  set path [lindex $paths 0]
  return [format %.3f [get_property $path slack]]
}

set clock_ports {core_clk ing_clk egr_clk spi_sclk ega_clk egb_clk}
set handle [open $::env(OUT) w]
puts $handle "mode\tcorner\tport\tdirection\tsetup_slack_ns\thold_slack_ns"
set ports {}
foreach object [get_ports *] {
  dict set ports [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $ports]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [dict get $ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set setup [worst -from $object max]
    set hold [worst -from $object min]
  } elseif {$direction eq "output"} {
    set setup [worst -to $object max]
    set hold [worst -to $object min]
  } else {
    continue
  }
  puts $handle "$mode\t$corner\t$port\t$direction\t$setup\t$hold"
}
close $handle
puts "port_timing: wrote $::env(OUT)"
