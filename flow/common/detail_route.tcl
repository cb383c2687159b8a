# Detailed route

source flow/common/session.tcl
open_design {slow fast}
read_constraints 1
set_layers
run_hook detail_route

# Route on the tracks
# The top layer of the level's signal range is given to the router too, so
# that no wire of its own, clocks included, climbs above it.
set top_layer [lindex [split $route(signal_layers) -] end]
set violations_report $level_dir/reports/$flow_stage.drc.rpt
detailed_route -output_drc $violations_report -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
if {![file exists $violations_report]} {
    error "detail route: no violations report written"
}
flow_log "router violations $violations, report in $violations_report"

# Check the antenna rules on the wires
set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
flow_log "antenna violations $antennas"

# Report wire length and timing on the estimate of the wires
report_wire_length -summary -detailed_route
estimate_parasitics -global_routing
report_stage
set channel [open $level_dir/reports/$flow_stage.rpt a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
save_checkpoint
