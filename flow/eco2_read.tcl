source [file join [file dirname [info script]] common.tcl]

# The spliced DEF holds release 1.3's database with the change in it
read_def $::env(IN).def
write_db $::env(OUT).odb
