# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# FUNCTIONAL MODE
# Scan enable is held low, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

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

# CORE_CLK: FABRIC WRITE AND DRAIN
set core [at_mean_arrival core_clk]
set fabric_inputs [get_ports {fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_rd_ready}]
set fabric_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_last}]
set_input_delay {*}$core -max 470 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 470 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# CORE_CLK: COMPLETION AND RESET
set_output_delay {*}$core -max 420 [get_ports done]
set_output_delay {*}$core -min 0 [get_ports done]
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# CORE_CLK: SCAN CHAINS 0 TO 7
# Scan enable is timed as well, for the flow, which leaves it free so that shift paths get hold repair.
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RING_CLK: CONTROL RING AND RESET
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update ring_rst_n}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# RING_CLK: SCAN CHAIN 8
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# CORE_CLK AND RING_CLK CROSSINGS
# The clocks are asynchronous. Only toggle handshakes cross, each request through a two-flop synchronizer with its
# word held until the acknowledge returns, so each path is bounded to one core_clk period instead of timed.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 941
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 941
# The synchronizers absorb any arrival, and the held words are stable when sampled, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
