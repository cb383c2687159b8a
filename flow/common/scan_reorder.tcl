# Scan chain order by clock leaf

set scan_column [dbu $scan(column_width)]

# Find the cell or port that drives a flop's clock pin
proc leaf_driver {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_reorder: [$flop getName] has no clock net"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return [$net getName]
}

proc repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Follow a pin back through repeaters to the cell that drives it
proc scan_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![repeater $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the pin where a chain's output path leaves its last flop's QN net
# The path from the net to the output gate may run through repeaters that
# placement added for the long wire to the port. They are kept, and only the
# pin on the QN net is moved. A path that shares a repeater with functional
# loads is not moved, and the gate is joined to the QN net directly.
proc tail_attachment {pin} {
    set net [$pin getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![repeater $inst]} {
            return [expr {[[$driver getMTerm] getName] eq "QN" ? $pin : ""}]
        }
        if {[net_loads $net] != 1} {
            return ""
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

# Remove repeaters left driving nothing, back towards their source
proc remove_idle_repeaters {net} {
    while {$net ne "NULL" && [net_loads $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![repeater $inst] || [$inst isDoNotTouch]} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::idle_repeaters
        set net $input
    }
}

proc qn_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$flop getName]_QN"]
        $iterm connect $net
    }
    return $net
}

proc flop_center {flop} {
    return [box_center [$flop getBBox]]
}

# Rank a point along the serpentine of scan columns
proc serpentine_key {x y} {
    set band [expr {int($x) / $::scan_column}]
    return [list $band [expr {$band % 2 ? -$y : $y}]]
}

proc distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc shared_hops {members} {
    set shared 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[leaf_driver [lindex $members $index]] eq [leaf_driver [lindex $members [expr {$index - 1}]]]} {
            incr shared
        }
    }
    return $shared
}

# Order one chain's flops by clock leaf from a start point
# Groups follow the serpentine by their centroid, turned so that the group
# nearest the start comes first. Each group is walked from the flop nearest
# the one before.
proc leaf_order {members start_x start_y} {
    set groups {}
    foreach entry [lsort -index 1 [lmap flop $members { list $flop [$flop getName] }]] {
        set flop [lindex $entry 0]
        dict lappend groups [leaf_driver $flop] $flop
    }
    set keyed {}
    dict for {driver flops} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [flop_center $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $flops]}]
        set y [expr {$sum_y / [llength $flops]}]
        lappend keyed [list {*}[serpentine_key $x $y] $x $y $flops]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lassign [lindex $keyed 0] - - first_x first_y
    lassign [lindex $keyed end] - - last_x last_y
    if {[distance $last_x $last_y $start_x $start_y] < [distance $first_x $first_y $start_x $start_y]} {
        set keyed [lreverse $keyed]
    }

    set order {}
    set x $start_x
    set y $start_y
    foreach entry $keyed {
        set left [lindex $entry 4]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [flop_center [lindex $left $index]] flop_x flop_y
                set gap [distance $flop_x $flop_y $x $y]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
            }
            set flop [lindex $left $best]
            lappend order $flop
            lassign [flop_center $flop] x y
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Move a synchronizer's first stage away from the end of a chain
proc end_off_sync {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::scan(sync_first_stage) [[lindex $members $index] getName]]} {
            set last [lindex $members $index]
            return [concat [lreplace $members $index $index] [list $last]]
        }
    }
    error "scan_reorder: a chain holds only synchronizer first stages"
}

# Read the chains
# The file gives each chain's members, its start and its output gate. The
# order is taken from the database, which is what the stitch left there
# even where an earlier run of this stage rewrote the file.
set chain_file $level_dir/scan_chains.txt
set channel [open $chain_file]
set members {}
set starts {}
set gates {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {![regexp {^\s*(\d+)\s+(\S+)\s+([01])\s+(\S+)\s*$} $line - chain position inversion name]} {
        error "scan_reorder: $chain_file: cannot read '$line'"
    }
    if {$position eq "in"} {
        dict set starts $chain $name
    } elseif {$position eq "out"} {
        dict set gates $chain $name
    } else {
        set flop [[block] findInst $name]
        if {$flop eq "NULL"} {
            error "scan_reorder: no flop $name of chain $chain"
        }
        dict lappend members $chain $flop
    }
}
close $channel

# Order each chain as it is stitched now
dict for {chain flops} $members {
    set next {}
    set heads {}
    foreach flop $flops {
        set source [scan_driver [$flop findITerm SI]]
        if {$source ne "" && $source in $flops} {
            if {[dict exists $next $source]} {
                error "scan_reorder: chain $chain forks after [$source getName]"
            }
            dict set next $source $flop
        } else {
            lappend heads $flop
        }
    }
    if {[llength $heads] != 1} {
        error "scan_reorder: chain $chain has [llength $heads] heads"
    }
    set flop [lindex $heads 0]
    set stitched [list $flop]
    while {[dict exists $next $flop]} {
        set flop [dict get $next $flop]
        lappend stitched $flop
    }
    if {[llength $stitched] != [llength $flops]} {
        error "scan_reorder: chain $chain runs through [llength $stitched] of its [llength $flops] flops"
    }
    set gate [[block] findInst [dict get $gates $chain]]
    if {[scan_driver [$gate findITerm A]] ne [lindex $stitched end]} {
        error "scan_reorder: [$gate getName] is not fed by the last flop of chain $chain"
    }
    dict set members $chain $stitched
}

# Reorder and restitch each chain
set idle_repeaters 0
set before_total 0
set after_total 0
set hop_total 0
set orders {}
dict for {chain flops} $members {
    if {[dict exists $starts $chain]} {
        lassign [split [dict get $starts $chain] /] start_inst start_pin
        set source [[[block] findInst $start_inst] findITerm $start_pin]
        lassign [box_center [$source getBBox]] start_x start_y
    } else {
        set port [[block] findBTerm "$scan(in_port)\[$chain\]"]
        lassign [box_center [[lindex [$port getBPins] 0] getBBox]] start_x start_y
    }
    set order [end_off_sync [leaf_order $flops $start_x $start_y]]
    if {[lsort $order] ne [lsort $flops]} {
        error "scan_reorder: chain $chain lost or gained flops"
    }

    # Find the head net and the output path before any pin moves
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set gate [[block] findInst [dict get $gates $chain]]
    set gate_pin [$gate findITerm A]
    set tail_pin [tail_attachment $gate_pin]
    set old_nets [list [[$gate_pin getNet] getName]]

    # Join the head, each QN to the next SI, and the last QN to the gate
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    set in_net $head_net
    foreach flop $order {
        [$flop findITerm SI] connect $in_net
        set in_net [qn_net $flop]
    }
    if {[lindex $order end] ne [lindex $flops end]} {
        if {$tail_pin eq ""} {
            set tail_pin $gate_pin
        }
        $tail_pin disconnect
        $tail_pin connect $in_net
    }
    foreach name [lsort -unique $old_nets] {
        set net [[block] findNet $name]
        if {$net ne "NULL"} {
            remove_idle_repeaters $net
        }
    }

    set before [shared_hops $flops]
    set after [shared_hops $order]
    set hops [expr {[llength $order] - 1}]
    incr before_total $before
    incr after_total $after
    incr hop_total $hops
    dict set orders $chain $order
    flow_log "chain $chain: $after of $hops hops on one leaf driver, $before before"
}
flow_log "scan hops on one leaf driver: $after_total of $hop_total, $before_total before"
flow_log "$idle_repeaters repeaters removed from the old scan paths"

# Write the chain file again in its own format
set channel [open $chain_file.new w]
puts $channel "# chain position inversion instance"
dict for {chain order} $orders {
    if {[dict exists $starts $chain]} {
        puts $channel "$chain in 0 [dict get $starts $chain]"
    }
    set position 0
    foreach flop $order {
        puts $channel "$chain $position [expr {$position % 2}] [$flop getName]"
        incr position
    }
    puts $channel "$chain out [expr {$position % 2}] [dict get $gates $chain]"
}
close $channel
file rename -force $chain_file.new $chain_file

estimate_parasitics -placement
