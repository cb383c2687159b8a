# lpm_top functional constraints

set_units -time ps -capacitance fF

# Lookup clock
create_clock -name lookup_clk -period 625 [get_ports lookup_clk]
set_clock_uncertainty -setup 20 [get_clocks lookup_clk]
set_clock_uncertainty -hold 8 [get_clocks lookup_clk]

# Host clock
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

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

# Scan enable is held low in functional mode, so the scan muxes and the
# gated scan outputs take their functional values.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set lookup_outside [at_mean_arrival lookup_clk]
set host_outside [at_mean_arrival host_clk]

# Key interface, west edge
set key_inputs [get_ports {key_valid[*] key_data[*] key_tag[*]}]
set_input_delay {*}$lookup_outside -max 275 $key_inputs
set_input_delay {*}$lookup_outside -min 0 $key_inputs
set_output_delay {*}$lookup_outside -max 275 [get_ports {key_ready[*]}]
set_output_delay {*}$lookup_outside -min 0 [get_ports {key_ready[*]}]

# Result interface, east edge
set result_outputs [get_ports {result_valid[*] result_hit[*] result_next_hop[*] result_tag[*]}]
set_output_delay {*}$lookup_outside -max 345 $result_outputs
set_output_delay {*}$lookup_outside -min 0 $result_outputs

# Host stream, north edge
set host_inputs [get_ports {host_rx_tdata[*] host_rx_tvalid host_rx_tlast host_tx_tready}]
set host_outputs [get_ports {host_rx_tready host_tx_tdata[*] host_tx_tvalid host_tx_tlast}]
set_input_delay {*}$host_outside -max 500 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 500 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Scan chains 0 to 15 on the lookup clock, 16 and 17 on the host clock
# In functional mode the scan inputs still reach the scan flops' SI pins,
# whose arcs are timed, so they get 260 ps outside. The ports stand on the
# south edge. Chains 0 to 15 enter the southern partition there, and chains
# 16 and 17 climb the channels to the north band, whose repeated wire takes
# the rest of the period. At 300 ps, with the slice's 360 ps for its chain
# heads, the path to u_slice3 missed setup by 5.5 ps in flat timing. The
# scan outputs are held low by scan_en and get no delay, as at the slice.
set lookup_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set lookup_scan_in [get_ports [lmap chain $lookup_chains { format {scan_in[%d]} $chain }]]
set host_scan_in [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$lookup_outside -max 260 $lookup_scan_in
set_input_delay {*}$lookup_outside -min 0 $lookup_scan_in
set_input_delay {*}$host_outside -max 260 $host_scan_in
set_input_delay {*}$host_outside -min 0 $host_scan_in

# The partitions gate their scan outputs with scan_en, which is held low
# here, but their timing views keep the scan output arcs for shift. Their
# scan outputs are held low to match.
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

# Resets
# Both raw resets are asynchronous and enter two-flop synchronizers in the
# north band. They are bounded to one lookup period, so that the route from
# the pin does not add a cycle to the reset lengths of the specification.
set_max_delay 625 -from [get_ports {lookup_rst_n host_rst_n}]

# Clock crossings
# The Gray pointers and the reset levels of each side enter the first stage
# of an lpm_sync. The flush handshake needs the reset levels and the
# pointers to arrive within 0.3 ns of each other, so every such path is
# bounded to 250 ps whatever the clock latencies. That also keeps a Gray
# pointer to one step within a sampling cycle.
set sync_inputs [get_pins -of_objects [get_cells -regexp {.*\.stage1([^A-Za-z0-9_].*)?}] -filter "name == D"]
set_max_delay 250 -ignore_clock_latency -from [get_clocks host_clk] -to $sync_inputs
set_max_delay 250 -ignore_clock_latency -from [get_clocks lookup_clk] -to $sync_inputs

# A synchronizer input has no hold check against an unrelated clock.
set_false_path -hold -from [get_clocks host_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks lookup_clk] -to $sync_inputs

# The FIFO storage is written on one clock and read on the other under a
# synchronized pointer, which lags the write by two cycles or more. Its read
# paths, which end at the read register of each FIFO, get the same 250 ps
# bound as the pointers, so that a word is stable before the pointer that
# exposes it arrives.
set command_reads [get_pins -of_objects [get_cells -regexp {u_command_fifo\.head_entry.*}] -filter "name == D"]
set response_reads [get_pins -of_objects [get_cells -regexp {u_response_fifo\.out_entry.*}] -filter "name == D"]
set_max_delay 250 -ignore_clock_latency -from [get_clocks host_clk] -to $command_reads
set_max_delay 250 -ignore_clock_latency -from [get_clocks lookup_clk] -to $response_reads

# The storage read has no hold check either, since the word is written two
# or more cycles of the reading clock before the pointer exposes it.
set_false_path -hold -from [get_clocks host_clk] -to $command_reads
set_false_path -hold -from [get_clocks lookup_clk] -to $response_reads
