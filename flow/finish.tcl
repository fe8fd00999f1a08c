source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
set block [ord::get_db_block]

# CHECKS OF THE FINAL DATABASE
check_placement -verbose
check_antennas
drt::check_drc -output_file $::env(OUT)_drc.rpt

# The final netlist leaves out fill, which has no function.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fill_cells $::env(OUT).v
