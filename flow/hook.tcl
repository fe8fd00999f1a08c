source [file join [file dirname [info script]] common.tcl]

# The scan scripts work on the database alone. The swap rebuilds flops and
# would lose every constraint on their pins, so no SDC is read here.
read_db $::env(IN).odb
source $::env(HOOK)
global_connect
write_stage
