# CORE CLOCK
create_clock -name core_clk -period 8.573 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# INGRESS BUS
create_clock -name ing_clk -period 12.86 [get_ports ing_clk]
set_clock_uncertainty -setup 0.39 [get_clocks ing_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ing_clk]

set ingress_inputs [get_ports {ing_data[*] ing_soc ing_tag[*] ing_valid}]
set_input_delay -clock ing_clk -max 6.4 $ingress_inputs
set_input_delay -clock ing_clk -min 1.0 $ingress_inputs

set_output_delay -clock ing_clk -max 5.0 [get_ports ing_stall]
set_output_delay -clock ing_clk -min -1.0 [get_ports ing_stall]

# EGRESS BUSES
create_clock -name egr_clk -period 12.86 [get_ports egr_clk]
set_clock_uncertainty -setup 0.39 [get_clocks egr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks egr_clk]

foreach port {ega egb} {
  create_generated_clock -name ${port}_clk -source [get_ports egr_clk] -master_clock egr_clk -divide_by 1 [get_ports ${port}_clk]
  set_clock_uncertainty -setup 0.39 [get_clocks ${port}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ${port}_clk]

  set egress_outputs [get_ports "${port}_data[*] ${port}_soc ${port}_tag[*] ${port}_valid"]
  set_output_delay -clock ${port}_clk -max 5.8 $egress_outputs
  set_output_delay -clock ${port}_clk -min -1.0 $egress_outputs
}

# SPI
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.39 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs

set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CLOCK DOMAIN CROSSINGS
# The cell-bus and SPI domains meet the core only through the FIFOs' Gray pointers, synchronized levels with held
# data, and reset synchronizers. Their clocks are asynchronous, so each crossing is bounded to one core period, short
# enough that a Gray pointer changes one bit at a time at its synchronizer, and is left out of hold.
foreach domain {ing_clk egr_clk spi_sclk} {
  set_max_delay 8.573 -ignore_clock_latency -from [get_clocks $domain] -to [get_clocks core_clk]
  set_max_delay 8.573 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $domain]
  set_false_path -hold -from [get_clocks $domain] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $domain]
}

# ASYNCHRONOUS PORTS
# rst_n is asynchronous and every running domain releases it through its own reset synchronizer. One core period
# bounds its paths to the clear pins that it reaches without a register, the synchronizers' stages and the SPI
# domain, and it has no hold relation to any clock. The timer does not follow a clear through a register, so the
# paths on from the synchronizers are untimed, and checks/check_soft_resets.py holds the registers outside a soft
# reset to masks on its CTRL bit instead.
set_max_delay 8.573 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The egress stalls come from the receivers with no timing relation to egr_clk and enter through sync_2ff. One
# egress period bounds them, so that the reaction in bytes holds.
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {ega_stall egb_stall}]
set_false_path -hold -from [get_ports {ega_stall egb_stall}]

# irq is a level for a host CPU that has no timing relation to our clocks. One core period bounds it.
set_max_delay 8.573 -ignore_clock_latency -to [get_ports irq]
