# Global route

source flow/common/session.tcl
source flow/$flow_level/route_settings.tcl
open_design {slow fast}
read_constraints 1
set_layers
run_hook global_route

# Check the keep-out obstructions
# The floorplan blocks the keep-out on its layers with obstructions, which
# the router must see. A level without a keep-out has no such layers.
if {[info exists floorplan(keepout_layers)]} {
    set blocked {}
    foreach obstruction [[block] getObstructions] {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
    foreach layer $floorplan(keepout_layers) {
        if {$layer ni $blocked} {
            error "global route: no obstruction on $layer over the keep-out"
        }
    }
    flow_log "keep-out obstructions found on $floorplan(keepout_layers)"
}

# Read the overflow of each layer from the router's last congestion table
# The table has a row for each layer, ending in the horizontal, vertical and
# total overflow, and a row of totals.
proc layer_overflow {log_file} {
    set channel [open $log_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -all -regexp $lines {^Layer\s+Resource\s+Demand}]
    if {![llength $start]} {
        error "global route: no congestion table in $log_file"
    }
    set overflow {}
    foreach line [lrange $lines [expr {[lindex $start end] + 1}] end] {
        if {[regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^Total\s} $line]} {
            if {![regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
                error "global route: unread total row '$line'"
            }
            dict set overflow Total $total
            return $overflow
        }
        if {![regexp {^(\S+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer total]} {
            error "global route: unread congestion row '$line'"
        }
        dict set overflow $layer $total
    }
    error "global route: congestion table without a total row in $log_file"
}

# Report the overflow of each layer, and stop on any if asked
proc judge_overflow {log_file label {stop 1}} {
    set overflow [layer_overflow $log_file]
    set report [open $::level_dir/reports/$::flow_stage.overflow.rpt a]
    dict for {layer total} $overflow {
        puts $report "$label $layer $total"
        flow_log "$label overflow $layer $total"
    }
    close $report
    if {$stop && [dict get $overflow Total] > 0} {
        flow_log "stopped on overflow, see $::level_dir/reports/$::flow_stage.congestion.rpt"
        error "global route: the $label route ends with an overflow of [dict get $overflow Total]"
    }
}

# Set the capacity of each layer
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid
# Congestion is accepted here, so that the overflow of each layer is
# reported. A first route with more than the limit of the route settings
# stops the stage before repair. Any overflow left after the repair's
# incremental route, whose guides the detailed route follows, stops it too.
file delete -force $level_dir/reports/$flow_stage.overflow.rpt
set route_log $level_dir/logs/$flow_stage.router.log
log_begin $route_log
global_route -guide_file $level_dir/$flow_stage.guide -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $level_dir/reports/$flow_stage.congestion.rpt -allow_congestion -verbose
log_end
judge_overflow $route_log first [expr {[dict get [layer_overflow $route_log] Total] > $route(first_overflow_limit)}]

# Time the routes from the clock ports again
estimate_parasitics -global_routing
read_constraints 1
estimate_parasitics -global_routing
flow_log [format "before repair: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair on the routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $route(hold_buffer_percent)
restore_port_buffers
detailed_placement
check_placement
log_begin $route_log.repair
global_route -end_incremental -congestion_report_file $level_dir/reports/$flow_stage.congestion_repair.rpt -verbose
log_end
judge_overflow $route_log.repair repair
estimate_parasitics -global_routing
flow_log "timing repaired on the global routes"

# Check the antenna rules, and repair what they find
set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
flow_log "antenna violations $antennas"
if {$antennas > 0} {
    repair_antennas
    set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
    flow_log "antenna violations after repair $antennas"
}

# Report timing and wire length
set timing $level_dir/reports/$flow_stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wire_length -summary -global_route
flow_log "timing report in $timing"

report_level_paths
report_stage
save_checkpoint
