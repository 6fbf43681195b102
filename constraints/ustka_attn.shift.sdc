# CLOCKS
# Both clock ports are driven by the tester at the shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SHIFT MODE
# Scan enable is held high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays get 10% each way and their setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# CORE_CLK: SCAN CHAINS 0 TO 7
set core [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# CORE_CLK: FABRIC, COMPLETION AND RESET
# The tester holds these ports during shift. They are timed at the shift rate so that no endpoint is left open.
set core_inputs [get_ports {core_rst_n fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_rd_ready}]
set core_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_last done}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK: SCAN CHAIN 8
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RING_CLK: CONTROL RING AND RESET
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update ring_rst_n}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# CORE_CLK AND RING_CLK CROSSINGS
# The clocks stay asynchronous in shift. Only toggle handshakes cross, each request through a two-flop synchronizer
# with its word held, so each path keeps the functional bound of one core_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 941
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 941
# The synchronizers absorb any arrival, and the held words are stable when sampled, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
