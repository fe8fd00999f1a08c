create_clock -name clk -period 8.573 [get_ports clk]
