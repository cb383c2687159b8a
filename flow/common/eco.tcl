# Timing ECO on the routed database

source flow/common/session.tcl
source flow/$flow_level/route_settings.tcl
open_design {slow fast}
read_constraints 1
set_layers
run_hook eco

# Time the routed wires
# The platform's one set of extraction rules gives every corner the same
# parasitics, as in the finish, and timing sees them once they are read back.
proc read_extracted {label} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    set spef $::level_dir/$::flow_stage.$label.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_extracted before
flow_log [format "before the ECO: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note each cell's master and place
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take back hold buffers from paths short of setup
# Hold repair before routing worked on estimated wires, and each stage
# stacked more buffers on some paths, such as the slices' result outputs at
# the top, which the extracted wires then leave short of setup. Those
# buffers come out here, and hold repair below puts back only what the
# extracted wires need. The nets around a removed buffer are routed again.
global_route -start_incremental
set taken_back {}
foreach path [find_timing_paths -path_delay max -slack_max $eco(setup_margin) -group_path_count 100000 \
        -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst ne "" && [regexp $eco(hold_buffer_pattern) [get_full_name $inst]]} {
            dict set taken_back [get_full_name $inst] 1
        }
    }
}
set touched_nets {}
dict for {name unused} $taken_back {
    foreach iterm [[[block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
if {[dict size $taken_back]} {
    remove_buffers {*}[dict keys $taken_back]
}
flow_log "[dict size $taken_back] hold buffers taken back from paths short of setup"

# Balance the chosen clock leaves again on the extracted wires
# The tree stage balanced them on estimated wires. The new buffers' nets
# count their pins alone until they are routed.
if {[info exists eco(leaf_balance_clock)]} {
    source flow/common/leaf_balance.tcl
    balance_leaves $eco(leaf_balance_clock) $eco(leaf_balance_buffer) $eco(leaf_balance_step) 0 $eco(leaf_balance_drivers)
}

# Repair slew and capacitance, setup, then hold, on the extracted wires
# Cells that the repair leaves alone are locked, so that legalization moves
# only the new and the resized ones. Scan enable is freed for the slew
# repair, since timing sees no slew on a net that the constraints hold
# constant, and sign-off found its tree over the limit.
unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffer_percent)

# Repair slew again behind the hold buffers, which drive weakly, and setup
# behind the repeaters that this adds on long wires. Left unrepaired, such
# repeaters on the top's host outputs came out 37 ps short once routed.
unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]
repair_timing -setup -setup_margin $eco(setup_margin)
restore_port_buffers
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net whose pins changed or moved
# The router keeps a net's wires unless they are destroyed, and a wire left
# on a moved or new pin would be an open.
set changed {}
foreach name $touched_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
set new_cells 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        incr new_cells
    } elseif {[dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
flow_log "$new_cells new cells, wires of [dict size $changed] changed nets destroyed ($rerouted had wires)"
global_route -end_incremental

# Route the changed nets on the tracks
set top_layer [lindex [split $route(signal_layers) -] end]
set violations_report $level_dir/reports/$flow_stage.drc.rpt
detailed_route -output_drc $violations_report -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
if {![file exists $violations_report]} {
    error "eco: no violations report written"
}
flow_log "router violations $violations, report in $violations_report"
set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
flow_log "antenna violations $antennas"

# Time the new wires
read_extracted after

# Recover leakage with slower thresholds
# A cell whose pins all keep setup slack to spare takes its twin of the next
# higher threshold, SLVT to LVT and then LVT to RVT. The twins have the same
# footprint and pins, so the routed wires stay. Clock-tree cells keep their
# threshold, so that the skew that hold was repaired on stays. Swaps on paths
# that then fall below the margins are taken back.
set setup_floor [expr {min($eco(setup_margin), [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_floor [expr {min($eco(hold_margin), [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set kept {}

proc clock_tree_cell {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

proc cell_setup_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Swapped cells on or beside the paths below the floors
# A swap beside a path changes the load on it, since the twins differ a
# little in pin capacitance, so the cells on every net of the path count.
proc failing_swaps {swapped} {
    set paths [concat \
        [find_timing_paths -path_delay max -slack_max [expr {$::setup_floor - 0.01}] -group_path_count 100000 \
             -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -slack_max [expr {$::hold_floor - 0.01}] -group_path_count 100000 \
             -endpoint_path_count 1]]
    set found {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                set inst [get_property $pin instance]
                if {$inst ne "" && [dict exists $swapped [get_full_name $inst]]} {
                    dict set found [get_full_name $inst] 1
                }
            }
        }
    }
    return [list [llength $paths] [dict keys $found]]
}

proc swap_threshold {from to headroom} {
    set candidates {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {![string match *$from $master] || [dict exists $::kept $name]} {
            continue
        }
        set twin [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
        set inst [[block] findInst $name]
        if {$twin eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [clock_tree_cell $cell]} {
            continue
        }
        set slack [cell_setup_slack $cell]
        if {$slack ne "" && $slack >= $::setup_floor + $headroom} {
            lappend candidates $inst $twin
        }
    }
    set swapped {}
    foreach {inst twin} $candidates {
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    # A flop swap also changes the load on its clock net, and with it the
    # skew of paths that pass no swapped cell. A failure that no swap on or
    # beside its path explains takes back the whole round.
    set undone 0
    while {1} {
        lassign [failing_swaps $swapped] failing names
        set below [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::setup_floor - 0.01
            || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::hold_floor - 0.01}]
        if {($failing || $below) && ![llength $names]} {
            set names [dict keys $swapped]
        }
        if {![llength $names]} {
            break
        }
        foreach name $names {
            lassign [dict get $swapped $name] inst master
            $inst swapMaster $master
            dict unset swapped $name
            dict set ::kept $name 1
            incr undone
        }
    }

    # Take back the swaps that drive a pin over its slew limit
    # The constraints hold scan enable constant, so that its tree has no
    # slew to time. Sign-off times it, and found the slower twins of delay
    # cells on that tree 20 ps over the limit, so the limits are read with
    # scan enable free.
    unset_case_analysis [get_ports $::scan(enable_port)]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_case_analysis 0 [get_ports $::scan(enable_port)]
    foreach line [split $text "\n"] {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $swapped $name]} {
                lassign [dict get $swapped $name] inst master
                $inst swapMaster $master
                dict unset swapped $name
                dict set ::kept $name 1
                incr undone
            }
        }
    }
    flow_log [format "%s to %s with %.0f ps in hand: %d swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
        $from $to $headroom [dict size $swapped] $undone [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Keep the cells of bounded crossings and of a partition's ports
# The crossings' pins showed setup slack to spare while their paths, timed
# against a set_max_delay, fell to -125 ps once swapped. A partition's port
# paths keep their cells, so that its timing views stay as the top was
# closed on them; swapped throughout, the slices took the top from 12% to
# 35% SLVT cells.
proc keep_path_cells {paths} {
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst ne ""} {
                dict set ::kept [get_full_name $inst] 1
            }
        }
    }
}
if {[llength [all_clocks]] > 1} {
    keep_path_cells [find_timing_paths -path_delay max -path_group {path delay} -group_path_count 100000 \
        -endpoint_path_count 1]
}
if {[info exists eco(keep_port_paths)] && $eco(keep_port_paths)} {
    keep_path_cells [find_timing_paths -path_delay min_max -from [all_inputs] -group_path_count 100000 \
        -endpoint_path_count 1]
    keep_path_cells [find_timing_paths -path_delay min_max -to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1]
}
flow_log "[dict size $kept] cells of bounded crossings and ports keep their threshold"

foreach headroom $eco(recovery_headroom) {
    swap_threshold $tech(slvt_suffix) $tech(lvt_suffix) $headroom
    swap_threshold $tech(lvt_suffix) $tech(rvt_suffix) $headroom
}
report_stage
set channel [open $level_dir/reports/$flow_stage.rpt a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
save_checkpoint
