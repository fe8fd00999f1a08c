# SCAN CLOCK
# In test mode the tester clocks every domain from the core_clk pin, through the clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.39 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

foreach port {ega egb} {
  create_generated_clock -name ${port}_clk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 [get_ports ${port}_clk]
  set_clock_uncertainty -setup 0.39 [get_clocks ${port}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ${port}_clk]
}

# TESTER PORTS
# The tester drives and strobes every port a quarter period from the scan clock's rising edge at its pin. The
# clock ports, the asynchronous ports and the held test pins have constraints of their own.
set other_ports {core_clk ega_clk egb_clk rst_n ega_stall egb_stall irq test_mode scan_en}
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $other_ports} {
    lappend tester_inputs $port
  }
}
set tester_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $other_ports} {
    lappend tester_outputs $port
  }
}
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs

# ASYNCHRONOUS PORTS
# The tester changes rst_n and the stalls only while scan_clk stands, at least one scan period before its next
# edge, and reads irq as a level. One scan period bounds each, with no hold relation to the clock.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ega_stall egb_stall}]
set_false_path -hold -from [get_ports {rst_n ega_stall egb_stall}]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports irq]
