# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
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


# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
# scan_en is not held here: it is timed to every SE and TE pin with the tester's budget, and the capture paths through
# D are timed at the test clock with it
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# north ports
# the transport engine shifts beside this block, so its ports take the tester's budget too
set north_inputs [get_ports {hdr_data[*] hdr_valid cmd_data[*] cmd_valid pld_data[*] pld_last pld_valid cpl_ready dlv_ready}]
set north_outputs [get_ports {hdr_ready cmd_ready pld_ready crd_count[*] crd_valid cpl_data[*] cpl_valid dlv_data[*] dlv_last dlv_valid}]
set_input_delay {*}$outside -max 2000 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 2000 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# reset
# rst_n is asserted asynchronously and only enters the two-flop synchroniser, so it gets a bound and no hold check
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
