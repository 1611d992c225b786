create_clock -name clk -period 888.8 [get_ports clk]
