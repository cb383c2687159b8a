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

# Add the spare cells
# They come after global placement, at sites spread over the free rows, so
# that repair and legalization work around them.
source flow/common/spares.tcl
insert_spares $level_dir/spare_sites.txt

# Buffer every port
# Each digital port must meet a buffer, not logic. The scan outputs, which
# the chain stitching drives from their gates, and inputs that drive a
# single gate would otherwise have none.
buffer_ports -inputs -outputs -buffer_cell $tech(port_buffer)

# Buffer the ports that buffer_ports leaves out
# It skips ports that the functional constraints hold constant, such as the
# scan outputs under scan_en, so every port whose net does not meet a single
# buffer gets one here. Clock ports are left to the clock tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set added 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [regexp {^BUF} [lindex $cells 0]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $tech(port_buffer) -buffer_name port_buffer
    incr added

    # Put a scan output's buffer at its port
    # Placement has already pulled the scan output gates towards their last
    # flops, up to 140 um from the pins, and a buffer beside the gate drove
    # that wire into the pin. The slice's view then gave its scan outputs
    # 330 ps transitions at any load, over the top's 320 ps limit. The wire
    # behind a buffer at the pin is the level's own, which repair sees.
    if {[$bterm getIoType] ne "OUTPUT" || ![string match "$scan(out_port)\\\[*" [$bterm getName]]} {
        continue
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "place: no buffer on port [$bterm getName] after insert_buffer"
    }
    lassign [box_center [[lindex [$bterm getBPins] 0] getBBox]] x y
    set die [[block] getDieArea]
    set x [expr {min(max($x, [$die xMin] + [dbu 2.0]), [$die xMax] - [dbu 2.0])}]
    set y [expr {min(max($y, [$die yMin] + [dbu 2.0]), [$die yMax] - [dbu 2.0])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
flow_log "ports buffered, $added of them after buffer_ports"

# Keep the buffers of the asynchronous inputs
# A reset input meets only its synchronizer's first stage behind its
# buffer, and the top's tree-stage repair took the buffer of host_rst_n
# out, which sign-off's port check then failed.
set kept 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[string match $scan(sync_first_stage) [[$load getInst] getName]]} {
                $buffer setDoNotTouch 1
                incr kept
            }
        }
    }
}
flow_log "$kept buffers of asynchronous inputs kept from repair"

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
