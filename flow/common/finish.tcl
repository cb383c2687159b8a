# Finish

source flow/common/session.tcl
open_design {slow fast}
read_constraints 1
run_hook finish

# Fill the rows
# Only the plain filler cells are used, of every threshold flavour read,
# since a row of one flavour takes fillers of its own. Decap cells placed
# after routing can break the spacing to wires already drawn.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
if {![llength $fillers]} {
    error "finish: no filler cells in the libraries"
}
filler_placement $fillers
global_connect
flow_log "rows filled with $fillers"

# Check the placement
check_placement -verbose -report_file_name $level_dir/reports/$flow_stage.placement.rpt
check_supplies

# Check every supply net of the grid
set supply_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}
if {![llength $supply_nets]} {
    error "finish: no supply nets"
}
foreach net $supply_nets {
    check_power_grid -net $net -error_file $level_dir/reports/$flow_stage.grid_$net.rpt
    flow_log "supply net $net connected"
}

# Check that every signal net is routed
if {![design_is_routed -verbose]} {
    error "finish: the design has unrouted nets"
}
flow_log "every net routed"

# Write the final database, its DEF and the netlists
# The netlist for timing leaves out fillers and taps. The physical netlist
# keeps every cell and the supply connections.
write_db $level_dir/final.odb
write_def $level_dir/final.def
set physical_cells [concat $fillers [list $tech(tap_cell)]]
write_verilog -remove_cells $physical_cells $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_physical.v
flow_log "wrote $level_dir/final.odb, final.def, final.v and final_physical.v"

# Extract the parasitics of each corner
# The platform has one set of extraction rules, so every corner gets the
# same parasitics, the typical one for the typical timing view. Extraction
# also stops on shorts and opens in the wires, and a layout that it refuses
# must not stand as final, so its final files are deleted again.
if {[catch {extract_parasitics -ext_model_file $tech(rcx_rules)} message]} {
    file delete -force {*}[lmap name {final.odb final.def final.v final_physical.v} { file join $level_dir $name }]
    flow_log "extraction refused the wires: $message"
    error "finish: $message"
}
foreach corner {slow typical fast} {
    write_spef $level_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/final_$corner.spef
}
report_parasitic_annotation
flow_log "wrote the parasitics of each corner"

# Report the worst setup and hold slack of each corner
proc corner_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "finish: no $delay path at the $corner corner"
    }
    return $worst
}
set lines {}
foreach corner {slow fast} {
    lappend lines [format "setup_ps_%s %.1f" $corner [corner_slack max $corner]]
    lappend lines [format "hold_ps_%s %.1f" $corner [corner_slack min $corner]]
}

# Report timing on the extracted parasitics
set timing $level_dir/reports/$flow_stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wire_length -summary -detailed_route
flow_log "timing report in $timing"

report_level_paths

# Take the fillers out again before the cell count
# The database is written by now, and the count is of the cells that serve
# the function.
remove_fillers
report_stage
set channel [open $level_dir/reports/$flow_stage.rpt a]
foreach line $lines {
    puts $channel $line
    flow_log $line
}
close $channel
