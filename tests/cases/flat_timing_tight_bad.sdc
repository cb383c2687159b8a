# Deliberate bad input for checks/flat_timing.tcl: the functional constraints
# with the lookup clock tightened to 300 ps, which no path of the design meets.

source constraints/lpm_top_func.sdc
create_clock -name lookup_clk -period 300 [get_ports lookup_clk]
