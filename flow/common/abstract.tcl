# Abstract view

source flow/common/session.tcl
open_design slow

# Write the LEF with the occupied layers blocked over the whole block
file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$flow_level.lef
flow_log "wrote $level_dir/views/$flow_level.lef"
