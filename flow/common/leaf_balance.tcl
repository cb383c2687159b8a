# Clock leaf balance

# Read a pin's late arrival of the rising clock edge at the slow corner
proc leaf_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "leaf balance: no rising arrival at [get_full_name $pin]"
    }
    return $late
}

# Mean arrival at the registers of each leaf driver of a clock
proc leaf_groups {clock} {
    set groups {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend groups [[$iterm getInst] getName] [leaf_arrival $pin]
            }
        }
    }
    set means {}
    dict for {driver arrivals} $groups {
        dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set ::leaf_arrivals $groups
    return $means
}

# Bring the chosen leaves of a clock to the others
# Each leaf driver whose name matches the pattern, buffer or gate, gets
# delay buffers ahead of its clock input while its registers come early
# against the mean arrival of the other leaves' registers, as many as the
# miss takes. The other leaves, and so the mean that the trunk balanced
# against the partitions, stay as they are. The first round adds the whole
# number of buffers under each miss, with a first guess of a buffer's delay
# that errs long, and the next two round to the nearest buffer of the delay
# that the first measured. With estimate set, the placement's parasitics
# are estimated again after each round. Without it the parasitics read
# stay, and the new short nets count their pins alone.
proc balance_leaves {clock buffer_cell step estimate pattern} {
    for {set round 0} {$round < 3} {incr round} {
        set means [leaf_groups $clock]
        set others {}
        dict for {driver mean} $means {
            if {![string match $pattern $driver]} {
                lappend others {*}[dict get $::leaf_arrivals $driver]
            }
        }
        set aim [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
        set added {}
        set misses {}
        dict for {driver mean} $means {
            if {![string match $pattern $driver]} {
                continue
            }
            lappend misses [expr {$mean - $aim}]
            set inst [[block] findInst $driver]
            set count [expr {int(($aim - $mean) / $step + ($round > 0 ? 0.5 : 0.0))}]
            if {$count < 1 || [$inst isDoNotTouch]} {
                continue
            }
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $driver/$input] -buffer_name leaf_delay
            }
            dict set added $driver $count
        }
        if {![llength $misses]} {
            error "leaf balance: no leaf of $clock matches $pattern"
        }
        flow_log [format "leaf balance round %d: %d leaves %.1f to %.1f ps from the others' mean of %.1f ps, %d delay buffers ahead of %d of them" \
            $round [llength $misses] [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses] $aim \
            [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added]]
        if {![dict size $added]} {
            break
        }
        if {$estimate} {
            estimate_parasitics -placement
        }

        # Learn the delay of one buffer from the leaves that moved
        if {$round == 0} {
            set after [leaf_groups $clock]
            set moved {}
            dict for {driver count} $added {
                lappend moved [expr {([dict get $after $driver] - [dict get $means $driver]) / $count}]
            }
            set step [expr {max(3.0, [tcl::mathop::+ {*}$moved] / [llength $moved])}]
            flow_log [format "leaf balance: %.1f ps a delay buffer" $step]
        }
    }
}
