source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IN)

# Supply wires and names are left out, so that the cells show.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(OUT)
