source [file join [file dirname [info script]] functional.sdc]

# TEST PINS
# Placement and repair see test_mode and scan_en free, so that the shift paths and the capture paths between
# domains get their hold repair beside the functional ones. Both are static while the clocks run. They start on
# core_clk so that every scan enable pin counts as timed, and a bound of half a scan period keeps their trees
# buffered.
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# The stalls keep their bound from the functional constraints. Here they also start on egr_clk, so that the
# first stages of their synchronizers count as timed.
set_input_delay -clock egr_clk 0.0 [get_ports {ega_stall egb_stall}]

# With test_mode free, core_clk also reaches the port registers of the cell-bus and SPI domains through the clock
# muxes. Their test timing is that of the tester ports, so these port paths keep only the hold check below.
set_false_path -setup -from [get_ports {ing_data[*] ing_soc ing_tag[*] ing_valid spi_mosi spi_cs_n}] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_ports {ing_stall ega_data[*] ega_soc ega_tag[*] ega_valid egb_data[*] egb_soc egb_tag[*] egb_valid spi_miso}]

# TESTER INPUTS
# The tester may change an input right at the scan clock's edge, so every input that it drives gets its hold
# repair against core_clk here.
set tester_inputs [get_ports {ing_data[*] ing_soc ing_tag[*] ing_valid spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -min 0.0 -add_delay $tester_inputs

# The scan chains also join the cell-bus and SPI domains to each other, at lockup latches. These paths run only
# on core_clk through the muxes, where they are timed, so between the functional clocks they are only bounded.
foreach from {ing_clk egr_clk spi_sclk} {
  foreach to {ing_clk egr_clk spi_sclk} {
    if {$from ne $to} {
      set_max_delay 8.573 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

source [file join [file dirname [info script]] common.sdc]
