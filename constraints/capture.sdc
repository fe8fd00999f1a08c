source [file join [file dirname [info script]] test.sdc]

# MODE
# Scan capture: one scan_clk pulse clocks every domain at once, so the paths between domains are timed for setup
# and hold like any other.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The bond pads on these ports have no timing view, so the same constants are set where the pads enter the core.
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

source [file join [file dirname [info script]] common.sdc]
