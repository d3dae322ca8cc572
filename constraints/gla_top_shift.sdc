# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# INPUT STREAM
set stream_in [get_ports {in_valid in_data[*] in_scale[*] in_tag[*] in_last}]
set_input_delay {*}$core_outside -max 4000 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 4000 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# OUTPUT STREAM
set stream_out [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max 4000 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 4000 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max 4000 $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# SCAN PORTS
# Chains 0 to 3 hold core-clock flops and chain 4 the register-clock flops (one clock a chain), so each pair of
# scan ports is timed from the clock of its chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[4]}]

# RESETS
# The tester holds both resets inactive through a shift, so they are constants in this mode.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The request and acknowledge cross through two-stage synchronizers, and address, write data and read data are held stable while they cross. Both clocks run at 10 ns in shift, but the crossings keep the functional bound of one core cycle, with the clock trees left out.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
