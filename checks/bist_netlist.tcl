set usage "usage: tclsh checks/bist_netlist.tcl ?-fault INSTANCE,...? NETLIST WORK_DIR MODEL... -- SIMULATOR ARGUMENTS"
set separator [lsearch -exact $argv --]
set fault_targets {}
set arguments [lrange $argv 0 [expr {$separator - 1}]]
if {[lindex $arguments 0] eq "-fault"} {
  set fault_targets [split [lindex $arguments 1] ,]
  set arguments [lrange $arguments 2 end]
}
if {$separator < 0 || [llength $arguments] < 3 || $separator == [llength $argv] - 1} {
  puts stderr $usage
  exit 2
}
set models [lassign $arguments netlist work_dir]
set simulator [lrange $argv [expr {$separator + 1}] end]
set check_dir [file dirname [file normalize [info script]]]

# A stuck-at cell, one word and bit that every 512-word macro of either width has
set fault_address 165
set fault_bit 17
set fault_value 1

proc fail {message} {
  puts stderr "bist netlist: FAIL, $message"
  exit 1
}

foreach file [list $netlist {*}$models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# SRAM INSTANCES
set handle [open $netlist]
set text [read $handle]
close $handle
set srams {}
set march_cycles 0
foreach {match type instance} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $text] {
  lappend srams $instance
  # March C- takes 10 operations on each word of a macro, one a cycle
  if {![regexp {^RM_IHPSG13_1P_(\d+)x\d+_} $type -> words]} {
    fail "cannot read the depth of $instance from its macro $type"
  }
  incr march_cycles [expr {10 * $words}]
}
if {[llength $srams] != 9} {
  fail "$netlist holds [llength $srams] SRAM instances, not 9"
}
foreach target $fault_targets {
  if {$target ni $srams} {
    fail "no SRAM instance $target in $netlist"
  }
}

# SRAM MODEL WITH A PLANTED FAULT
# The run-time copy of the kit's behavioural core keeps one cell of each named instance at a
# fixed value. It is matched by the instance path of the macro, so the netlist stays as it is.
set core_model [lsearch -inline -glob $models *core_behavioral_bm_bist.v]
if {$core_model eq ""} {
  fail "no behavioural SRAM core among the models"
}
if {[llength $fault_targets] != 0} {
  set handle [open $core_model]
  set model [read $handle]
  close $handle
  set write_pattern {(\n(\s*)memory\[ADDR_MUX\]\s*<=[^;]*;)}
  set stuck "\\1\n\\2if (fault_here \\&\\& ADDR_MUX == fault_address) memory\[ADDR_MUX\]\[fault_bit\] <= fault_value;"
  if {[regsub -all $write_pattern $model $stuck model] != 1} {
    fail "the write of $core_model is not the one statement expected, so no fault was planted"
  }
  set plant {
  // PLANTED FAULT
  bit fault_here = 1'b0;
  int fault_address;
  int fault_bit;
  bit fault_value;

  initial begin
    string scope;
    string targets;
    string target;
    scope = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", targets)) begin
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      targets = {targets, ","};
      target = "";
      for (int index = 0; index < targets.len(); index++) begin
        if (targets[index] == ",") begin
          for (int start = 0; target.len() > 0 && start + target.len() <= scope.len(); start++)
            if (scope.substr(start, start + target.len() - 1) == target)
              fault_here = 1'b1;
          target = "";
        end else begin
          target = {target, targets[index]};
        end
      end
      if (fault_here)
        $display("bist netlist: planted stuck-at-%0d at word %0d bit %0d in %s", fault_value, fault_address,
                 fault_bit, scope);
    end
  end

endmodule}
  set end [string last endmodule $model]
  if {$end < 0} {
    fail "no module end in $core_model"
  }
  set model "[string range $model 0 [expr {$end - 1}]][string trimleft $plant \n]\n"
  set core_copy $work_dir/sram_core_fault.sv
  set handle [open $core_copy w]
  puts -nonewline $handle $model
  close $handle
  set models [lreplace $models [lsearch -exact $models $core_model] [lsearch -exact $models $core_model] $core_copy]
}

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
foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$type in $defined || $type eq "module" || [info exists pins($type)]} continue
  set pins($type) {}
  foreach {instance body} [regexp -all -inline "\n\\s*$type\\s+\\S+\\s*\\((\[^;\]*)\\);" $text] {
    foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(} $body] {
      if {$pin ni $pins($type)} {
        lappend pins($type) $pin
      }
    }
  }
  puts $handle "module $type ([join [lmap pin $pins($type) {set pin "input wire $pin"}] {, }]);\nendmodule"
  puts "bist netlist: $type has no model and is taken as empty"
}
close $handle

# FILE LIST
set lines $models
lappend lines $work_dir/empty_models.v [file normalize $netlist] $check_dir/bist_netlist_tb.sv "+march_cycles=$march_cycles"
if {[llength $fault_targets] != 0} {
  lappend lines "+sram_fault=[join $fault_targets ,]" "+sram_fault_address=$fault_address" \
    "+sram_fault_bit=$fault_bit" "+sram_fault_value=$fault_value"
}
set handle [open $work_dir/files.f w]
puts $handle [join $lines \n]
close $handle

# RUN
set started [clock seconds]
set status [catch {exec {*}$simulator >& $work_dir/run.log}]
set handle [open $work_dir/run.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp {bist netlist:|rror|FATAL} $line]} {
    puts $line
  }
}
puts "bist netlist: run [expr {[clock seconds] - $started}] s"

# RESULT
set results [dict create]
foreach {match instance result} [regexp -all -inline -line {^bist netlist: macro (\S+)\s+(\S+)$} $log] {
  if {$instance ni $srams} {
    fail "the bench names $instance, which the netlist does not hold"
  }
  dict set results $instance $result
}
if {[dict size $results] != 9} {
  fail "the bench reported [dict size $results] macros, not 9, see $work_dir/run.log"
}
set planted [regexp -all -line {^bist netlist: planted } $log]
if {$planted != [llength $fault_targets]} {
  fail "$planted macros got the planted fault, not [llength $fault_targets]"
}
if {[llength $fault_targets] == 0} {
  if {$status != 0 || ![regexp -line {^bist netlist: PASS} $log]} {
    fail "see $work_dir/run.log"
  }
  exit 0
}

# With a planted fault the bench must fail, on exactly the planted macros and on nothing else.
set wrong {}
dict for {instance result} $results {
  set expected [expr {$instance in $fault_targets ? "FAIL" : "pass"}]
  if {$result ne $expected} {
    lappend wrong "$instance $result"
  }
}
if {$status == 0 || [regexp -line {^bist netlist: PASS} $log]} {
  fail "the bench passed with a planted fault in [join $fault_targets {, }]"
}
if {[llength $wrong] != 0} {
  fail "wrong macro results with the fault in [join $fault_targets {, }]: [join $wrong {, }]"
}
if {![regexp -line "bist netlist: FAIL, [llength $fault_targets] of 9 macros failing, 0 other findings" $log]} {
  fail "the faulted run found more than the planted fault, see $work_dir/run.log"
}
puts "bist netlist: PASS, the planted fault was reported in [join $fault_targets {, }] and in no other macro"
