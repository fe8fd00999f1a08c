package require json

set usage "usage: tclsh checks/reset_xcheck.tcl DESIGN_JSON WORK_DIR -- SIMULATOR ARGUMENTS"
set separator [lsearch -exact $argv --]
if {$separator != 2 || [llength $argv] < 4} {
  puts stderr $usage
  exit 2
}
lassign $argv design_file work_dir
set simulator [lrange $argv 3 end]
set check_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts stderr "reset xcheck: FAIL, $message"
  exit 1
}

if {![file readable $design_file]} {
  fail "cannot read $design_file"
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
file mkdir $work_dir

# FILE LIST
# The kit's own cell, pad and SRAM models stand in for the instantiated cells and macros.
# File names in design.json count from the project root, where make runs
set root [pwd]
set lines [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
set sources {}
foreach file [dict get $design files] {
  set path [file join $root $file]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  lappend sources $path
}
set text ""
foreach path $sources {
  set handle [open $path]
  append text [read $handle]
  close $handle
}
foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
  set model $kit/sg13g2_sram/verilog/$macro.v
  if {![file readable $model]} {
    fail "no model of $macro in the kit"
  }
  lappend lines $model
}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach folder [dict get $design inc] {
    lappend lines "+incdir+[file join $root $folder]"
  }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend lines "+define+$define"
  }
}
lappend lines {*}$sources $check_dir/reset_xcheck_tb.sv
set handle [open $work_dir/files.f w]
puts $handle [join $lines \n]
close $handle

# RUN
set started [clock milliseconds]
set status [catch {exec {*}$simulator >& $work_dir/run.log}]
set handle [open $work_dir/run.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp {reset xcheck:|rror|FATAL} $line]} {
    puts $line
  }
}
puts [format "reset xcheck: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$status != 0 || ![regexp {reset xcheck: PASS} $log]} {
  fail "see $work_dir/run.log"
}
