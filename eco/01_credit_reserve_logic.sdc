# the patch sits between flops of the routed block: inputs come at the flops'
# clock to output, and the view of the credit pointer must leave the base
# logic behind it about 350 ps, as on the routed base
create_clock -name clk -period 1066.67
set_input_delay 90 -clock clk [all_inputs]
set_output_delay 100 -clock clk [get_ports {credit_next* stalled_next}]
set_output_delay 720 -clock clk [get_ports credit_view_n*]
set_load 2 [all_outputs]
