source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
set block [ord::get_db_block]

# GUIDES
# A release may drop its placement guides from the final database, since they steer the placer alone.
if {[info exists final_drop_guides] && $final_drop_guides} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "finish: placement guides dropped"
}

# CHECKS OF THE FINAL DATABASE
check_placement -verbose
check_antennas
drt::check_drc -output_file $::env(OUT)_drc.rpt

# The final netlist leaves out fill, which has no function.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fill_cells $::env(OUT).v
