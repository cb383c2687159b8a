# Clock tree

source flow/common/session.tcl
open_design {slow fast}
read_constraints
set_layers
run_hook cts

# Estimate clock wires on the tree's own layer
set_wire_rc -clock -layer $cts(wire_layer)

# Take the macro clock gates off the clock
# An SRAM's clock runs through its own gate. The gates are hung on the
# register tree once it stands, at the level that makes the macro clock
# early enough to meet most of the macro's hold without delay cells.
set macro_gates {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_gates $inst
            [$inst findITerm CLK] disconnect
            break
        }
    }
}
flow_log "[llength $macro_gates] macro clock gates off the tree"

# Build the level's own trunk, where it has one
if {[info exists cts(trunk_script)]} {
    source $cts(trunk_script)
}

# Release the fences before the tree, where the level asks for it
# A fence serves global placement. The tree builder legalizes its buffers
# outside every region whose group they don't join. Every cell already
# stands inside its fence here, and later legalizing moves cells by a few
# microns only. The trunk script reads its regions first.
if {[info exists cts(release_fences)] && $cts(release_fences)} {
    set released 0
    foreach group [[block] getGroups] {
        odb::dbGroup_destroy $group
        incr released
    }
    foreach region [[block] getRegions] {
        odb::dbRegion_destroy $region
    }
    flow_log "$released fence groups released before the tree"
}

# Build the register trees
set cluster_options {}
if {[info exists cts(cluster_size)]} {
    set cluster_options [list -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)]
}
# Let the chosen gates drive their registers as leaves of the tree
# They take a cell strong enough for the clock edge at all their registers.
if {[info exists cts(leaf_gates)]} {
    set leaf_gates {}
    foreach inst [[block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $cts(leaf_gates) [$inst getName]]} {
            lappend leaf_gates [$inst getName]
            $inst swapMaster [[ord::get_db] findMaster $cts(leaf_gate_cell)]
        }
    }
    set_cts_config -leaf_gates $leaf_gates
    flow_log "[llength $leaf_gates] clock gates drive their registers as leaves"
}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew) -apply_ndr none \
    -distance_between_buffers $cts(buffer_distance) {*}$cluster_options
flow_log "register trees built"

# Time the tree from the clock ports again
set ::clock_tree_built 1
read_sdc [lindex $::env(FLOW_SDC) 0]
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Read a pin's late arrival of the rising clock edge
proc late_arrival {pin {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising arrival at [get_full_name $pin]"
    }
    return $late
}

# Arrivals at a clock's register pins, macros and partitions left out
proc register_arrivals {clock {scene slow}} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[[block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            lappend arrivals [late_arrival $pin $scene]
        }
    }
    return $arrivals
}

# Average the arrivals at a clock's registers
proc register_mean_arrival {clock} {
    set arrivals [register_arrivals $clock]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance the level's own trunk, where it has one
if {[info exists cts(trunk_script)]} {
    balance_trunk
}

# Collect the buffers of a clock tree that no gate lies ahead of
proc ungated_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend found $inst {*}[ungated_buffers [[$inst findITerm Y] getNet]]
    }
    return $found
}

# Find a macro gate's clock pin and the clock pin of its macro
proc gate_pins {gate} {
    set name [$gate getName]
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [list [get_pins $name/CLK] $macro_pin]
}

# Hang a gate's clock pin on a tree buffer's output
proc hang {gate buffer} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm Y] getNet]
}

# Mean clock arrival of the registers that launch into a gate's macro
# Most macro inputs come from the word copies' registers behind their own
# gates, which the tree clocks up to 35 ps before the registers' mean. A
# macro aimed at the mean less 30 ps still came up to 35 ps after its
# launching registers at the fast corner, and 599 macro inputs missed hold
# before repair. The paths are found once the gates hang in a first round,
# since an unclocked macro has no hold check.
proc macro_launch_mean {gate fallback} {
    set macro_pin [lindex [gate_pins $gate] 1]
    set macro [get_cells -of_objects $macro_pin]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set arrivals {}
    foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend arrivals [late_arrival $pin]
            }
        }
    }
    if {![llength $arrivals]} {
        return $fallback
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Hang each macro clock gate on the tree
# The gate takes the output of the ungated tree buffer near it whose arrival
# at the slow corner lies closest to the registers' mean arrival, less the
# gate's own delay and the early margin. A buffer that drives registers
# directly is too late, so the gates join one or two levels above the
# leaves. The gate's delay is measured once it hangs, the gate is hung
# again on that measure, and it keeps the place of the round in which its
# macro came nearest the aim.
if {[llength $macro_gates]} {
    set mean [register_mean_arrival $cts(macro_clock)]
    foreach gate $macro_gates {
        set aim($gate) [expr {$mean - $cts(macro_early)}]
    }
    set reach [dbu $cts(macro_reach)]
    set tree_buffers {}
    foreach buffer [ungated_buffers [[[block] findBTerm $cts(macro_clock)] getNet]] {
        if {![$buffer isDoNotTouch]} {
            lappend tree_buffers [list $buffer [late_arrival [get_pins [$buffer getName]/Y]]]
        }
    }
    foreach gate $macro_gates {
        set delay($gate) $cts(macro_gate_delay)
        set kept($gate) {}
    }
    for {set round 0} {$round < 4} {incr round} {
        if {$round == 1} {
            foreach gate $macro_gates {
                set aim($gate) [expr {[macro_launch_mean $gate $mean] - $cts(macro_early)}]
                set kept($gate) {}
            }
        }
        foreach gate $macro_gates {
            lassign [$gate getLocation] gate_x gate_y
            set target [expr {$aim($gate) - $delay($gate)}]
            set best ""
            foreach entry $tree_buffers {
                lassign $entry buffer arrival
                lassign [$buffer getLocation] x y
                if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
                    continue
                }
                set miss [expr {abs($arrival - $target)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $buffer]
                }
            }
            if {$best eq ""} {
                error "cts: no tree buffer within $cts(macro_reach) um of [$gate getName]"
            }
            hang $gate [lindex $best 1]
            set tried($gate) [lindex $best 1]
        }
        estimate_parasitics -placement
        foreach gate $macro_gates {
            lassign [gate_pins $gate] clock_pin macro_pin
            set macro_arrival [late_arrival $macro_pin]
            set delay($gate) [expr {$macro_arrival - [late_arrival $clock_pin]}]
            set miss [expr {abs($macro_arrival - $aim($gate))}]
            if {$kept($gate) eq {} || $miss < [lindex $kept($gate) 0]} {
                set kept($gate) [list $miss $tried($gate)]
            }
        }
    }

    # Keep each gate where its macro came nearest the aim
    foreach gate $macro_gates {
        hang $gate [lindex $kept($gate) 1]
    }
    estimate_parasitics -placement
    set arrivals [lmap gate $macro_gates { late_arrival [lindex [gate_pins $gate] 1] }]
    set macro_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    flow_log [format "hung %d macro clock gates: registers at %.1f ps, macros at %.1f to %.1f ps, mean %.1f ps" \
        [llength $macro_gates] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $macro_mean]
}

# Registers' clock pins below a gate's output, through its tree's buffers
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

proc mean_late_arrival {pins} {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance the chosen leaves of the band's clock to the others
if {[info exists cts(leaf_balance_clock)]} {
    source flow/common/leaf_balance.tcl
    balance_leaves $cts(leaf_balance_clock) $cts(leaf_balance_buffer) $cts(leaf_balance_step) 1 $cts(leaf_balance_drivers)
}

# Hang the launching gates of a copy with the capturing gates' registers
# Registers behind the launching gates feed those behind the capturing
# gates through a few cells only. The tree builder clocked the capturing
# registers behind their large gates up to 40 ps after the launching ones,
# so that thousands of these ends needed hold buffers. Each launching gate
# is hung on the ungated tree buffer within reach whose output brings its
# registers into the lag window after the capturing registers' mean
# arrival, or nearest it, and its own tree's delay is measured again in
# each round. A launch a little after the capture is the copy's hold
# margin.
if {[info exists cts(late_gates)]} {
    lassign [expr {[info exists cts(late_gate_lag)] ? $cts(late_gate_lag) : {0 0}}] lag_low lag_high
    proc lag_distance {miss low high} {
        if {$miss < $low} {
            return [expr {$low - $miss}]
        }
        if {$miss > $high} {
            return [expr {$miss - $high}]
        }
        return 0.0
    }
    set capture_pins {}
    foreach name $cts(late_gate_reference) {
        lappend capture_pins {*}[gated_registers [[[[block] findInst $name] findITerm GCLK] getNet]]
    }
    set late_gates {}
    foreach inst [[block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $cts(late_gates) [$inst getName]]} {
            lappend late_gates $inst
        }
    }
    set reach [dbu $cts(late_gate_reach)]
    set candidates {}
    foreach buffer [ungated_buffers [[[block] findBTerm $cts(macro_clock)] getNet]] {
        if {![$buffer isDoNotTouch]} {
            lappend candidates $buffer
        }
    }

    # Measure each gate's miss once hung, since a gate moves the arrivals
    # of the buffer that it joins, and keep the round's place that came
    # nearest
    proc late_gate_misses {gates capture_pins} {
        set aim [mean_late_arrival $capture_pins]
        set misses {}
        foreach gate $gates {
            lappend misses [expr {[mean_late_arrival [gated_registers [[$gate findITerm GCLK] getNet]]] - $aim}]
        }
        return $misses
    }
    foreach gate $late_gates {
        set kept($gate) {}
    }
    for {set round 0} {$round < 4} {incr round} {
        set capture_aim [mean_late_arrival $capture_pins]
        set tree_buffers [lmap buffer $candidates { list $buffer [late_arrival [get_pins [$buffer getName]/Y]] }]
        foreach gate $late_gates {
            set registers [gated_registers [[$gate findITerm GCLK] getNet]]
            set internal [expr {[mean_late_arrival $registers] - [late_arrival [get_pins [$gate getName]/CLK]]}]
            lassign [$gate getLocation] gate_x gate_y
            set best ""
            foreach entry $tree_buffers {
                lassign $entry buffer arrival
                lassign [$buffer getLocation] x y
                if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
                    continue
                }
                set miss [expr {$arrival + $internal - $capture_aim}]
                set distance [lag_distance $miss $lag_low $lag_high]
                if {$best eq "" || $distance < [lindex $best 2]
                    || ($distance == [lindex $best 2] && abs($miss - ($lag_low + $lag_high) / 2.0) < abs([lindex $best 0] - ($lag_low + $lag_high) / 2.0))} {
                    set best [list $miss $buffer $distance]
                }
            }
            if {$best eq ""} {
                error "cts: no tree buffer within $cts(late_gate_reach) um of [$gate getName]"
            }
            hang $gate [lindex $best 1]
            set tried($gate) [lindex $best 1]
        }
        estimate_parasitics -placement
        set misses [late_gate_misses $late_gates $capture_pins]
        foreach gate $late_gates miss $misses {
            set distance [lag_distance $miss $lag_low $lag_high]
            if {$kept($gate) eq {} || $distance < [lindex $kept($gate) 2]} {
                set kept($gate) [list $miss $tried($gate) $distance]
            }
        }
        flow_log [format "round %d: %d launching gates hung for capture at %.1f ps, missed by %.1f to %.1f ps" \
            $round [llength $late_gates] $capture_aim [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
    }
    foreach gate $late_gates {
        hang $gate [lindex $kept($gate) 1]
    }
    estimate_parasitics -placement
    set misses [late_gate_misses $late_gates $capture_pins]
    set inside [llength [lmap miss $misses { expr {[lag_distance $miss $lag_low $lag_high] == 0 ? 1 : [continue]} }]]
    flow_log [format "%d launching gates kept where they came nearest %s to %s ps after capture: launch %.1f to %.1f ps after it, mean %.1f, %d inside" \
        [llength $late_gates] $lag_low $lag_high [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses] \
        [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}] $inside]
}

# Count the port delays from the mean clock arrival of the finished tree
read_sdc [lindex $::env(FLOW_SDC) 0]
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Order each scan chain by clock leaf, so that few scan hops cross the tree
source flow/common/scan_reorder.tcl

# Keep the tree before any repair, for the hold picture by endpoint class
write_db $level_dir/${flow_stage}_tree.odb

# Repair setup, then hold with a small margin at both corners
repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
restore_port_buffers
flow_log "timing repaired behind the tree"

# Legalize, and write the estimated parasitics of each corner for flat
# timing across the levels
detailed_placement
check_placement
estimate_parasitics -placement -spef_file $level_dir/$flow_stage.spef

# Report timing, the tree and the paths of the plan
set timing $level_dir/reports/$flow_stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set tree $level_dir/reports/$flow_stage.clock.rpt
with_output_to_variable clock_text {
    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}
set channel [open $tree w]
puts $channel $clock_text
close $channel
flow_log "timing report in $timing, clock report in $tree"

# Report the clock arrivals at the registers and at the partitions' pins
set channel [open $tree a]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach scene {slow fast} {
        set arrivals [register_arrivals $clock $scene]
        set line [format "%s %s registers %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $clock $scene \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        puts $channel $line
        flow_log $line
    }
}
if {[info exists partition(master)]} {
    foreach inst [lsort -dictionary [lmap inst [instances_of $partition(master)] { $inst getName }]] {
        foreach scene {slow fast} {
            set pin [get_pins $inst/$cts(trunk_clock)]
            set line [format "%s %s latency_ps %.1f" $inst/$cts(trunk_clock) $scene [late_arrival $pin $scene]]
            puts $channel $line
            flow_log $line
        }
    }
}
close $channel

report_level_paths
report_stage
save_checkpoint
