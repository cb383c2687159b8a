# Stage session

set flow_level $::env(FLOW_LEVEL)
set flow_stage $::env(FLOW_STAGE)
set flow_build $::env(FLOW_BUILD)
set level_dir $flow_build/$flow_level
file mkdir $level_dir/reports

source $flow_build/tech/tech.tcl
source $flow_build/memories/memories.tcl
source flow/$flow_level/settings.tcl

# Partition views
# A level that places hardened partitions reads each one's abstract and the
# timing view of the session's corner, from the partition's own build folder
# or from TOP_PARTITION_VIEWS, which may point at a stand-in outline.
set partition_views {}
if {[info exists partition(master)]} {
    set partition_views $flow_build/$partition(master)/views
    if {[info exists ::env(TOP_PARTITION_VIEWS)] && $::env(TOP_PARTITION_VIEWS) ne ""} {
        set partition_views $::env(TOP_PARTITION_VIEWS)
    }
}

proc partition_lefs {} {
    if {![info exists ::partition(master)]} {
        return {}
    }
    set lef $::partition_views/$::partition(master).lef
    if {![file exists $lef]} {
        error "session: no abstract $lef"
    }
    return [list $lef]
}

proc partition_libs {corner} {
    if {![info exists ::partition(master)]} {
        return {}
    }
    set lib $::partition_views/$::partition(master)_$corner.lib
    if {![file exists $lib]} {
        error "session: no timing view $lib"
    }
    return [list $lib]
}

proc flow_log {message} {
    puts "flow: $::flow_level $::flow_stage: $message"
}

# Source a hook of the router's own where one is present
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        flow_log "hook $name"
        uplevel #0 [list source $hook]
    }
}

proc read_physical {} {
    read_lef $::tech(tech_lef)
    foreach lef $::tech(cell_lefs) {
        read_lef $lef
    }
    foreach lef [concat $::memory_lefs [partition_lefs]] {
        read_lef $lef
    }
}

# Read the libraries of one corner, or of several corners by name
# Stages before the ECO leave the RVT libraries out, because the first
# global placement with them loaded came out 48 ps worse and the tree
# 75 ps later, although RVT cells are barred from every repair. RVT cells
# enter only by the leakage recovery in the ECO.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set cell_libs $::tech(libs,$corner)
        if {[regexp {^0[1-9]_} $::flow_stage]} {
            set cell_libs [lsearch -all -inline -not $cell_libs *_RVT_*]
        }
        foreach lib [concat $cell_libs $::memory_libs [partition_libs $corner]] {
            read_liberty {*}$option $lib
        }
    }
}

# Open a netlist, or the checkpoint of the stage before, at one or more corners
proc open_design {corners} {
    set input $::env(FLOW_INPUT)
    read_libraries $corners
    if {[file extension $input] eq ".v"} {
        read_physical
        read_verilog $input
        link_design $::flow_level
    } else {
        read_db $input
    }
    flow_log "opened $input"
}

# Read the functional constraints and the wire values of the kit
# Behind the clock tree the constraints propagate the clocks and count the
# port delays from the mean clock arrival.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc [lindex $::env(FLOW_SDC) 0]
    source $::tech(rc_tcl)
    set_dont_use $::tech(dont_use)
    unset_dont_use $::tech(delay_cells)
}

# Fail on any supply pin left without a net
proc check_supplies {} {
    set unconnected 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$::flow_stage: $unconnected supply pins are not connected"
    }
}

proc set_layers {} {
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

proc block {} {
    return [ord::get_db_block]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Find the centre of a box
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup slack and total negative slack of a path group
proc group_slack {group} {
    set worst_path [lindex [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1] 0]
    if {$worst_path eq ""} {
        return {}
    }
    set worst [get_property $worst_path slack]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -endpoint_path_count 1 \
                      -group_path_count 1000000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total]
}

# Report cells, area and timing of a stage
proc report_stage {} {
    set report $::level_dir/reports/$::flow_stage.rpt
    set cells 0
    set std_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set std_area [expr {$std_area + $area}]
        }
    }
    set die [[block] getDieArea]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set utilization [expr {100.0 * ($std_area + $tap_area + $macro_area) / $die_area}]
    set lines [list \
        "cells $cells" \
        "cell_area_um2 [format %.1f $std_area]" \
        "tap_area_um2 [format %.1f $tap_area]" \
        "macro_area_um2 [format %.1f $macro_area]" \
        "die_area_um2 [format %.1f $die_area]" \
        "utilization_pct [format %.2f $utilization]"]
    if {[llength [all_clocks]]} {
        lappend lines "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
        lappend lines "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    }
    if {[llength [all_clocks]] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend lines "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
        lappend lines "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    }
    if {[llength [all_clocks]] > 1} {
        # The bounded crossings form a group of their own. A group that
        # times no path, as behind the scan swap before the constraints are
        # read again, is reported as such.
        set groups {}
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            lappend groups $clock $clock
        }
        lappend groups {path delay} crossings
        foreach {group label} $groups {
            set figures [group_slack $group]
            if {![llength $figures]} {
                lappend lines "wns_ps_$label none" "tns_ps_$label none"
                continue
            }
            lassign $figures worst total
            lappend lines "wns_ps_$label [format %.1f $worst]" "tns_ps_$label [format %.1f $total]"
        }
    }
    set channel [open $report w]
    foreach line $lines {
        puts $channel $line
        flow_log $line
    }
    close $channel
}

# Place a cell by script at the free site nearest a point, in the rows
# that lie within a band of y, and fix it there
proc place_near {inst x y {low {}} {high {}}} {
    global row_spans
    if {![info exists row_spans]} {
        set row_spans {}
        set row_ys [lsort -integer -unique [lmap row [[block] getRows] { [$row getBBox] yMin }]]
        set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
        foreach other [[block] getInsts] {
            if {[$other getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
                continue
            }
            set box [$other getBBox]
            foreach row_y $row_ys {
                if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
                    dict lappend row_spans $row_y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {($low ne "" && $row_y < $low) || ($high ne "" && [$box yMax] > $high)} {
            continue
        }
        set distance_y [expr {abs($row_y + ([$box yMax] - $row_y) / 2 - $y)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} {
            continue
        }
        set step [$row getSpacing]
        set spans [expr {[dict exists $row_spans $row_y] ? [dict get $row_spans $row_y] : {}}]
        set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $step) * $step}]
        for {set offset 0} {$offset < 2000} {incr offset} {
            set found ""
            foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $candidate
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {$distance_y + abs($found + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $found $row]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName] near ([microns $x], [microns $y]) um"
    }
    lassign $best cost site_x row
    set row_y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend row_spans $row_y [list $site_x [expr {$site_x + $width}]]
}

# Place each macro's clock gate at the macro's clock pin
# A gate left to the placer can stand far from its macro, and the gated
# clock net has no repeaters. The gate is sized up for the pin's 25 fF.
proc place_macro_gates {gate_cell} {
    set master [[ord::get_db] findMaster $gate_cell]
    set placed 0
    foreach macro [[block] getInsts] {
        if {![[$macro getMaster] isBlock] || [$macro findITerm clk] eq "NULL"} {
            continue
        }
        set clock_pin [$macro findITerm clk]
        set gate ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            error "no clock gate drives [$macro getName]/clk"
        }
        $gate swapMaster $master
        set box [$clock_pin getBBox]
        place_near $gate [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr placed
    }
    flow_log "placed $placed macro clock gates at their clock pins"
}

# Report the paths that the level's plan names
# At the slice, the read stage of each trie level runs from the macro's clock
# pin through rd_out to the node register behind it. At the top, the update
# bus and the reset leave the band from one register stage and must reach
# every partition in one cycle (the design review, finding R8).
proc report_level_paths {} {
    set report [open $::level_dir/reports/$::flow_stage.paths.rpt w]
    if {[info exists ::place(read_stage_levels)]} {
        foreach level $::place(read_stage_levels) {
            set clock_pins {}
            foreach inst [instances_of [lindex $::memory_macros 0]] {
                if {[string match "u_level$level.*" [$inst getName]]} {
                    lappend clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
                }
            }
            if {![llength $clock_pins]} {
                error "no macros found on level $level"
            }
            set path [lindex [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1] 0]
            set slack [get_property $path slack]
            set end [get_full_name [get_property $path endpoint]]
            puts $report "level $level read_stage_slack_ps [format %.1f $slack] endpoint $end"
            flow_log "level $level read stage slack [format %.1f $slack] ps to $end"
        }
    }
    if {[info exists ::place(partition_inputs)]} {
        foreach inst [lsort -dictionary [lmap inst [instances_of $::partition(master)] { $inst getName }]] {
            foreach pattern $::place(partition_inputs) {
                set pins [get_pins -quiet $inst/$pattern]
                if {![llength $pins]} {
                    error "no pins $inst/$pattern"
                }
                set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
                if {$path eq ""} {
                    error "no timed path to $inst/$pattern"
                }
                set slack [get_property $path slack]
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                puts $report "$inst $pattern slack_ps [format %.1f $slack] from $start to $end"
                flow_log "$inst $pattern slack [format %.1f $slack] ps from $start to $end"
            }
        }
    }
    close $report
}

# Write the checkpoint, and a DEF of it for the open tools
# Buffer again every port that repair has left without its buffer
# Timing repair may take out a port's buffer, as it did on host_rst_n in
# the top's tree stage, and sign-off wants a buffer at every digital port.
# A hold repair's delay cell at the port serves as its buffer. Clock ports
# are the tree's.
proc restore_port_buffers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set restored {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell $::tech(port_buffer) -buffer_name port_buffer
        lappend restored [$bterm getName]
    }
    if {[llength $restored]} {
        flow_log "port buffers restored on [llength $restored] ports: [lrange $restored 0 4]"
    }
}

proc save_checkpoint {} {
    set base $::level_dir/$::flow_stage
    write_db $base.odb.tmp
    write_def $base.def
    file rename -force $base.odb.tmp $base.odb
    flow_log "wrote $base.odb"
}
