set usage "usage: tclsh checks/scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR ?SEED?"
if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr $usage
  exit 2
}
lassign $argv netlist chain_report work_dir seed
if {$seed eq ""} {
  set seed 1
}
set check_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts stderr "scan shift: FAIL, $message"
  exit 1
}

foreach file [list $netlist $chain_report] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# CHAIN TABLE
set lengths {}
set handle [open $chain_report]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "chain"} continue
  set fields [dict create {*}[lrange $words 2 end]]
  set chain [lindex $words 1]
  if {$chain != [llength $lengths]} {
    fail "chain $chain is out of order in $chain_report"
  }
  if {[dict get $fields scan_in] ne "ing_data\[$chain\]" || [dict get $fields scan_out] ne "ega_data\[$chain\]"} {
    fail "chain $chain does not run from ing_data\[$chain\] to ega_data\[$chain\]"
  }
  lappend lengths [dict get $fields length]
}
close $handle
if {[llength $lengths] != 8} {
  fail "$chain_report lists [llength $lengths] chains, not 8"
}
set handle [open $work_dir/scan_chains.svh w]
puts $handle "localparam int CHAIN_COUNT = [llength $lengths];"
puts $handle "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
close $handle

# CELL MODELS
# Logic cells and pads come from their Liberty functions, and SRAMs stay empty, because
# nothing in them takes part in shifting.
set handle [open $netlist]
set text [read $handle]
close $handle
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
set commands [list \
  "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
foreach sram $srams {
  lappend commands "read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
}
lappend commands "write_verilog -noattr $work_dir/cell_models.v"
lappend commands "write_verilog -noattr -blackboxes $work_dir/sram_models.v"
if {[catch {exec yosys -q -p [join $commands "; "] >& $work_dir/cell_models.log} message]} {
  fail "cell models: $message"
}

# Cells with no Liberty view (bond pads and other physical cells) become empty modules with
# inputs only. One that drives logic would then break a chain, and the run would fail.
set modelled {}
foreach file [list $work_dir/cell_models.v $work_dir/sram_models.v] {
  set handle [open $file]
  lappend modelled {*}[lmap {match name} [regexp -all -inline -line {^module\s+(\w+)} [read $handle]] {set name}]
  close $handle
}
set handle [open $work_dir/empty_models.v w]
foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$type in $modelled || $type eq "module" || [info exists pins($type)]} continue
  set pins($type) {}
  foreach {instance body} [regexp -all -inline "\n\\s*$type\\s+\\S+\\s*\\((\[^;\]*)\\);" $text] {
    foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(} $body] {
      if {$pin ni $pins($type)} {
        lappend pins($type) $pin
      }
    }
  }
  puts $handle "module $type ([join [lmap pin $pins($type) {set pin "input wire $pin"}] {, }]);\nendmodule"
  puts "scan shift: $type has no Liberty view and is taken as empty"
}
close $handle

# BUILD AND RUN
set started [clock seconds]
set build [list verilator --binary --timing -j 4 --top-module scan_shift_tb \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -I$work_dir --Mdir $work_dir/obj \
  $check_dir/scan_shift_tb.sv $check_dir/scan_shift_cells.sv $work_dir/cell_models.v $work_dir/sram_models.v $work_dir/empty_models.v $netlist]
if {[catch {exec {*}$build >& $work_dir/build.log}]} {
  fail "the bench did not build, see $work_dir/build.log"
}
set built [clock seconds]
set status [catch {exec $work_dir/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$seed >& $work_dir/run.log}]
set handle [open $work_dir/run.log]
set log [read $handle]
close $handle
puts -nonewline $log
puts "scan shift: build [expr {$built - $started}] s, run [expr {[clock seconds] - $built}] s, seed $seed"
if {$status != 0 || ![regexp {scan shift: PASS} $log]} {
  fail "see $work_dir/run.log"
}
