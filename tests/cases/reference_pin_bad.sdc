set_input_delay 0 -clock [get_clocks {clk}] -min -reference_pin [get_pins {u_ring_writer.held[60]$_DFFE_PP_/CLK}] [get_ports {cmd_data[0]}]
