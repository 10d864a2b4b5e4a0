# core clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test mode
# scan_en is low in functional operation: the scan flops capture D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# header ingress
set_input_delay {*}$outside -max 480 [get_ports {hdr_data[*] hdr_valid}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_data[*] hdr_valid}]
set_output_delay {*}$outside -max 480 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# posted-receive command
set_input_delay {*}$outside -max 530 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max 530 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# payload ingress
set_input_delay {*}$outside -max 480 [get_ports {pld_data[*] pld_last pld_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pld_data[*] pld_last pld_valid}]
set_output_delay {*}$outside -max 480 [get_ports pld_ready]
set_output_delay {*}$outside -min 0 [get_ports pld_ready]

# credit return
set_output_delay {*}$outside -max 530 [get_ports {crd_count[*] crd_valid}]
set_output_delay {*}$outside -min 0 [get_ports {crd_count[*] crd_valid}]

# match completion
set_output_delay {*}$outside -max 430 [get_ports {cpl_data[*] cpl_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_data[*] cpl_valid}]
set_input_delay {*}$outside -max 430 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]

# payload delivery
set_output_delay {*}$outside -max 480 [get_ports {dlv_data[*] dlv_last dlv_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dlv_data[*] dlv_last dlv_valid}]
set_input_delay {*}$outside -max 480 [get_ports dlv_ready]
set_input_delay {*}$outside -min 0 [get_ports dlv_ready]

# scan ports
# scan_in reaches only scan inputs, which scan_en shuts here, and scan_out is sampled in scan shift alone, so both get a bound only
set_max_delay -ignore_clock_latency 1066 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1066 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and only enters the two-flop synchroniser, so it gets a bound and no hold check
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
