# CLOCK-PATH SLEW AS SIGN-OFF EXTRACTS THE WIRES
# Run by the ECO stage in a session of its own (openroad), so that the stage's own parasitics stay as they are.
# Reads a DEF of the stage, extracts its wires with the open extractor and the LEF's cut resistances, scales the
# capacitance by the slow corner's factor (eco_clock_slew_factor), and times the clock network at the slow corner
# with the platform's copy of the cell library, as sign-off does. Writes one line for each clock-network load pin
# (pin, slew in ns, net), with every test and functional clock path open (the flow constraints).
# Environment: DEF, SDC, OUT (the base name of the files it writes).
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
foreach name {DEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: $name is not set"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $corner_libs(slow) {
  if {[string match sg13g2_stdcell_* [file tail $lib]]} {
    set lib $platform_dir/lib/[file tail $lib]
  }
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUT).spef
set file [open $::env(OUT).spef]
set text [read $file]
close $file
if {![regexp {\*C_UNIT ([0-9.eE+-]+) (\w+)} $text -> unit_value unit_name]} {
  puts "clock_slew: $::env(OUT).spef has no C_UNIT line"
  exit 1
}
set file [open $::env(OUT).slow.spef w]
puts -nonewline $file [regsub {\*C_UNIT [^\n]*} $text "*C_UNIT [expr {$unit_value * $eco_clock_slew_factor}] $unit_name"]
close $file
read_spef $::env(OUT).slow.spef
file delete $::env(OUT).spef $::env(OUT).slow.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every load pin that the timer takes for a clock pin, the pads' board side left out.
set out [open $::env(OUT).txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $out [format "%s %.4f %s" [$iterm getName /] $slew [$net getName]]
    incr count
  }
}
close $out
if {$count == 0} {
  puts "clock_slew: no clock pin found"
  exit 1
}
puts "clock_slew: $count clock pins written to $::env(OUT).txt"
