set_input_delay -clock clk 100 [get_ports no_such_port]
