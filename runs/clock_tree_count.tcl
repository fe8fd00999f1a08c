# Cells of the core clock tree in a final DEF, for the run records: buffers and inverters from the core_clk
# pad to the flops, through the clock gates, with the taps of the SRAMs and the clock muxes' test inputs.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set cells 0
set gates 0
set sinks 0
set seen [dict create]
set nets [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        incr cells
        lappend nets [[$inst getFirstOutput] getNet]
      }
    } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
      incr gates
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {$pin eq "CLK"} {
      incr sinks
    }
  }
}
puts "clock tree count: core_clk has $cells buffers and inverters, $gates clock gates and $sinks flop clock pins"
