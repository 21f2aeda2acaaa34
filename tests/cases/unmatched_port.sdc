set_input_delay -clock clk 100 [get_ports in_datum*]
