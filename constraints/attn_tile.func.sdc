# CORE_CLK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST
# Shift is timed in its own mode, so here the scan muxes and the clock gates' test pins hold their functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Every tile port meets a register on both sides of the boundary, so the top and the tile get about half the
# period each. The earliest arrival is one flop's clock-to-output at the fast corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 470
set input_min 15
set output_max 470
set output_min 0

# Key stream
set_input_delay {*}$outside -max $input_max [get_ports {kv_valid kv_pass_first kv_group_last kv_pass_last kv_key[*] kv_value[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {kv_valid kv_pass_first kv_group_last kv_pass_last kv_key[*] kv_value[*]}]

# Query load
set_input_delay {*}$outside -max $input_max [get_ports {q_load q_row[*] q_scale[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {q_load q_row[*] q_scale[*]}]

# Result read
set_input_delay {*}$outside -max $input_max [get_ports {res_beat[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {res_beat[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {res_acc[*] res_sum[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {res_acc[*] res_sum[*]}]

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
