source [file join [file dirname [info script]] functional.sdc]

# MODE
# Functional use: the clock muxes pass the cell-bus and SPI clocks, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan data pins act only while scan_en is 1. The kit's scan flops check SCD against the clock whatever SCE
# holds, so without this the chains, which change domain at their lockup latches, would be timed as crossings.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*}]

source [file join [file dirname [info script]] common.sdc]
