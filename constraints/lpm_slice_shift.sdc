# lpm_slice scan shift constraints

set_units -time ps -capacitance fF

# Shift clock on the lookup clock port
create_clock -name lookup_clk -period 5000 [get_ports lookup_clk]
set_clock_uncertainty -setup 20 [get_clocks lookup_clk]
set_clock_uncertainty -hold 8 [get_clocks lookup_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable is held high in shift mode, so every flop takes its scan input
# and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival lookup_clk]

# Scan chains, 1.5 ns outside in and out
set_input_delay {*}$outside -max 1500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets in shift mode
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$outside -max 375 $key_inputs
set_input_delay {*}$outside -min 10 $key_inputs
set_output_delay {*}$outside -max 375 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

set result_outputs [get_ports {result_valid result_hit result_next_hop[*] result_tag[*]}]
set_output_delay {*}$outside -max 365 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set update_inputs [get_ports {upd_valid upd_op[*] upd_level[*] upd_addr[*] upd_data[*] rst_n}]
set_input_delay {*}$outside -max 360 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
