lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units. Macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity from the RTL, so that equivalence and the RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes $sources
link_design

# Pads, clock muxes, clock gates and the scan output muxes are instantiated cells and stay as placed. Pads whose
# core side nothing reads yet (scan_en before the scan swap) and always-enabled clock gates would be taken away
# without dont_touch.
foreach pattern {sg13g2_IOPad* sg13g2_slgcp_*} {
  set kept_cells [get_cells -hierarchical -filter "ref_name =~ $pattern"]
  if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
  }
}

read_sdc $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_netlist $out_dir/$::env(SYNTH_TOP).v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
