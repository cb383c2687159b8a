# lpm_slice functional constraints

set_units -time ps -capacitance fF

# Lookup clock
create_clock -name lookup_clk -period 625 [get_ports lookup_clk]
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

# Scan enable is held low in functional mode, so the scan muxes and the
# gated scan outputs take their functional values.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival lookup_clk]

# Key interface, west edge
# The parser takes 275 ps of the period at the top. The strips stand against
# the die's east edge, so the top's port buffer and 104 um of wire from the
# west edge, with repeaters, take up to 100 ps more (about 90 ps as routed),
# and the slice's input registers get 250 ps. key_ready leaves the slice
# with the same 375 ps outside.
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$outside -max 375 $key_inputs

# The top's key path, a port buffer and 104 um of repeated wire, adds more
# than 25 ps even at the fast corner, which covers the skew and the derates
# between the band's branch of the trunk and this slice's. A minimum of
# -25 ps here put four delay cells on every key input, 240 ps at the slow
# corner. At 625 ps a minimum of 0 left an input register that the tree
# clocks late 1.4 ps short of hold with no setup margin for a delay cell,
# and the hold repair then ran out of buffers. In the placed trial of the
# top the key path added 37 ps at the fast corner and the slices' registers
# came 24 ps after the band's, so a key reaches the slice at least 13 ps
# after its registers' mean arrival, and the minimum is 10 ps. Flat timing
# across both levels checks the hold of these paths.
set_input_delay {*}$outside -min 10 $key_inputs
set_output_delay {*}$outside -max 375 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# Result interface, east edge
# The next-hop block takes 345 ps at the top, and the channel and the top's
# port buffer 20 ps more. That leaves 260 ps from the output registers.
set result_outputs [get_ports {result_valid result_hit result_next_hop[*] result_tag[*]}]
set_output_delay {*}$outside -max 365 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Update interface and reset, north edge
# The top launches upd_* and rst_n from one register stage in its north band
# and reaches u_slice3 in one cycle over about 210 um of M7. At 625 ps the
# top's placed trial used 314 ps of its 400 to u_slice3, while the slice's
# input registers, which stand at the pins, were left 205 ps and missed
# setup by 7.4 ps behind the delay cells that their hold at the fast corner
# needs. The top now gets 360 ps and the slice 265 ps, 245 ps after
# uncertainty.
set update_inputs [get_ports {upd_valid upd_op[*] upd_level[*] upd_addr[*] upd_data[*] rst_n}]
set_input_delay {*}$outside -max 360 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs

# Scan inputs
# The chains enter u_slice3 from the top's south scan ports and every other
# slice from the slice south of it. The heads keep the update bus budget so
# that each is timed in both modes.
set_input_delay {*}$outside -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
