# First global placement

source flow/common/session.tcl
open_design slow
read_constraints
set_layers

# Place for timing, to give the scan stitch the flop locations
run_hook global_place
global_placement -timing_driven -density $place(density)
flow_log "global placement done"

estimate_parasitics -placement
report_stage
save_checkpoint
