source [file join [file dirname [info script]] test.sdc]

# MODE
# Scan shift: every domain runs on scan_clk and the flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
