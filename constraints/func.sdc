source [file join [file dirname [info script]] functional.sdc]

# MODE
# Functional use: the clock muxes pass the cell-bus and SPI clocks, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The bond pads on these ports have no timing view, so the same constants are set where the pads enter the core.
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

# The scan data pins act only while scan_en is 1. The kit's scan flops check SCD against the clock whatever SCE
# holds, so without this the chains, which change domain at their lockup latches, would be timed as crossings.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*}]

source [file join [file dirname [info script]] common.sdc]
