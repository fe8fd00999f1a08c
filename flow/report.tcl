source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
source $rc_script
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Routed databases are extracted with the kit's rules, others estimated from
# their global routes or their placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set source extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source placement
} else {
  set source global_routing
}

set label "[file tail $::env(IN)] [file rootname [file tail $::env(MODE_SDC)]] $source"
report_stage_timing $label
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 3 -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
