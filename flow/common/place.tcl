# Placement

source flow/common/session.tcl
open_design slow
read_constraints
set_layers

# Place again for timing, with the scan chains and the enable tree
run_hook place
global_placement -timing_driven -incremental -density $place(density)
flow_log "incremental global placement done"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
flow_log "design repaired"

# Repair setup with ideal clocks
# Long nets across the strip, such as the holding register to every level's
# macros, need sized repeaters before the clock tree.
repair_timing -setup -setup_margin $place(setup_margin)
flow_log "setup repaired"

# Legalize
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
flow_log "detailed placement done"

# Report timing at the slow corner with ideal clocks
set timing $level_dir/reports/$flow_stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
flow_log "timing report in $timing"

# Report the read stage of each trie level
# The path runs from the macro's clock pin through rd_out to the node
# register behind it. Levels without trie macros list none.
set read_stage_levels {}
if {[info exists place(read_stage_levels)]} {
    set read_stage_levels $place(read_stage_levels)
}
set levels $level_dir/reports/$flow_stage.levels.rpt
set channel [open $levels w]
foreach level $read_stage_levels {
    set clock_pins {}
    foreach inst [instances_of [lindex $memory_macros 0]] {
        if {[string match "u_level$level.*" [$inst getName]]} {
            lappend clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
        }
    }
    if {![llength $clock_pins]} {
        error "place: no macros found on level $level"
    }
    set path [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]
    set slack [get_property [lindex $path 0] slack]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $channel "level $level read_stage_slack_ps [format %.1f $slack] endpoint $end"
    flow_log "level $level read stage slack [format %.1f $slack] ps to $end"
}
close $channel

report_stage
save_checkpoint
