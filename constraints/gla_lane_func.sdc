# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]
# The flow reads this file with SCAN_PATHS_TIMED set and leaves the scan enable free, so that repair also sees the shift paths.
if { ![info exists ::env(SCAN_PATHS_TIMED)] } {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OPERAND BUS, STEP CONTROL AND RESULTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {op_valid op_kind[*] op_addr[*] op_data[*] op_scale[*] step_start step_first step_last step_half res_ready}]
set_input_delay {*}$outside -max 647 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {op_ready step_kfree step_done res_valid res_data[*] res_last}]
set_output_delay {*}$outside -max 647 $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN PORTS
# The flow leaves the scan enable free and times it from the clock edge. It switches only between shift and
# capture, where the shift mode gives it 6 ns, so a whole core cycle is still the tighter bound.
if { [info exists ::env(SCAN_PATHS_TIMED)] } {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max 647 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 647 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# The input delay only gives the reset pin a clock for the checks, and the bound below replaces its setup check.
set_input_delay 0 -clock clk [get_ports rst_n]
# The core reset is asynchronous at the pin and meets only the reset synchronizer, so it is bounded to one cycle instead of timed against clk.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Its release is synchronized in the partition, so no hold or removal check applies at the pin.
set_false_path -hold -from [get_ports rst_n]
