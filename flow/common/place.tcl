# Placement

source flow/common/session.tcl
open_design slow
read_constraints
set_layers

# Place again for timing, with the scan chains and the enable tree
run_hook place
global_placement -timing_driven -incremental -density $place(density)
flow_log "incremental global placement done"

# Drop the density limits of the floorplan
# They steer global placement only, and the placement check counts every
# tap under one as misplaced.
set limits 0
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr limits
    }
}
flow_log "dropped $limits density limits"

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

report_level_paths
report_stage
save_checkpoint
