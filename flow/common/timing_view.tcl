# Timing view

source flow/common/session.tcl
regexp {^views_(\w+)$} $flow_stage -> corner
open_design $corner

# Read the constraints without their driving cells and case analysis
# A driving cell on the clock port would be counted into every arc of the
# view, so the view is written from a copy of the constraints without them.
# Scan enable is left free, so that the scan outputs keep their arcs and the
# top times the chains from one partition to the next.
file mkdir $level_dir/views
set source [open [lindex $::env(FLOW_SDC) 0]]
set copy [open $level_dir/views/${flow_level}_$corner.sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^(set_driving_cell|set_case_analysis)} [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $level_dir/views/${flow_level}_$corner.sdc

# Read the corner's extracted parasitics of a routed database
# A database before routing gets parasitics estimated from its placement.
set spef [file rootname $::env(FLOW_INPUT)]_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    flow_log "read $spef"
} else {
    source $tech(rc_tcl)
    set_wire_rc -clock -layer $cts(wire_layer)
    estimate_parasitics -placement
    flow_log "no $spef, parasitics estimated from the placement"
}

# Note the mean clock arrival at the registers
# The top balances its trunk on this figure. The view's own clock tree paths
# give only the earliest and the latest register. Spare registers, whose
# clock pin is tied, have no clock and are left out.
set total 0.0
set count 0
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    if {[[[[block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "timing view: no rising arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $late}]
    incr count
}
if {!$count} {
    error "timing view: no register clock pins"
}
set latency_file $level_dir/views/${flow_level}_$corner.latency
set channel [open $latency_file w]
puts $channel [format %.1f [expr {$total / $count}]]
close $channel
flow_log [format "mean register clock arrival %.1f ps over %d registers, in %s" [expr {$total / $count}] $count $latency_file]

# Write the view of this corner alone
write_timing_model -library_name ${flow_level}_$corner -cell_name $flow_level \
    $level_dir/views/${flow_level}_$corner.lib
flow_log "wrote $level_dir/views/${flow_level}_$corner.lib"
