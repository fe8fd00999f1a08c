source [file join [file dirname [info script]] func.sdc]

# MODE
# Memory BIST: as functional use, with each collar's BIST enable register set, so that the SRAMs take their
# BIST pins and the host port is shut.
set bist_enables [get_pins {u_core.*_collar.bist_en_q*/Q}]
if {[llength $bist_enables] != 9} {
  error "bist.sdc: [llength $bist_enables] BIST enable registers found, not 9"
}
set_case_analysis 1 $bist_enables
