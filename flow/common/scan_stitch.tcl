# Scan chain stitch

source flow/common/session.tcl
open_design slow
read_constraints

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order instances along a serpentine of columns, west to east
proc serpentine {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Split a list into parts of nearly equal length
proc split_list {items parts} {
    set total [llength $items]
    set result {}
    set first 0
    for {set part 0} {$part < $parts} {incr part} {
        set last [expr {($part + 1) * $total / $parts}]
        lappend result [lrange $items $first [expr {$last - 1}]]
        set first $last
    }
    return $result
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cell, and the port buffer behind it, that drive a net
proc remove_constant_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        return
    }
    if {![string match BUF* $master]} {
        error "scan_stitch: [$net getName] is driven by [$driver getName] ($master), not by a constant"
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set loads 0
    foreach iterm [$input_net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        remove_constant_driver $input_net
        odb::dbNet_destroy $input_net
    }
}

# Collect the sinks of a net through any buffers that placement added. Fixed
# repeaters are kept, and count as sinks.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            lappend sinks $iterm
            continue
        }
        set buffered [[$inst findITerm Y] getNet]
        lappend sinks {*}[leaf_sinks $buffered]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffered
    }
    return $sinks
}

# Find the clock port that clocks a pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Move a synchronizer's first stage away from the end of a chain
proc end_off_first_stage {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::scan(sync_first_stage) [[lindex $members $index] getName]]} {
            set last [lindex $members $index]
            return [concat [lreplace $members $index $index] [list $last]]
        }
    }
    error "scan_stitch: a chain holds only synchronizer first stages"
}

# Turn a chain so that it starts nearest its scan input
proc start_near {members x y} {
    lassign [center [lindex $members 0]] first_x first_y
    lassign [center [lindex $members end]] last_x last_y
    if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
        return [lreverse $members]
    }
    return $members
}

# Follow a port's net through the fixed repeaters that carry it into the band
proc head_net {net} {
    while {1} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            return $net
        }
        set inst [[lindex $sinks 0] getInst]
        if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Follow a port's net back through the fixed repeaters that carry it out of the band
proc tail_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Find the scan port of a chain
proc scan_port {name chain} {
    set bterm [[block] findBTerm "$name\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name\[$chain\]"
    }
    return $bterm
}

set column [dbu $scan(column_width)]
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]

# Collect the scan flops by clock port
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "scan_stitch: [$inst getName] is clocked by no port"
        }
        dict lappend flops $clock $inst
    }
}
if {![dict size $flops]} {
    error "scan_stitch: no scan flops, the swap has not run"
}
foreach clock [dict keys $flops] {
    if {$clock ni [dict keys $scan(clock_chains)]} {
        error "scan_stitch: [llength [dict get $flops $clock]] flops on $clock, which has no chains"
    }
    flow_log "[llength [dict get $flops $clock]] scan flops on $clock"
}

# Plan the chains
# Each clock's flops fill its own chains, split evenly along a serpentine.
# A chain on the partition clock starts at the last partition's scan output
# of the same number, since the partitions carry it from the scan input, and
# any other chain at its scan input port. Each chain starts at its flop
# nearest that point, and ends at its scan output through an AND gate with
# scan enable.
set plan {}
set chain 0
dict for {clock count} $scan(clock_chains) {
    set members {}
    if {[dict exists $flops $clock]} {
        set members [dict get $flops $clock]
    }
    if {[llength $members] < $count} {
        error "scan_stitch: $clock has [llength $members] flops for $count chains"
    }
    foreach part [split_list [serpentine $members $column] $count] {
        set source ""
        if {[info exists scan(partitions)] && $clock eq $scan(partition_clock)} {
            set last [[block] findInst [lindex $scan(partitions) end]]
            set source [$last findITerm "$scan(out_port)\[$chain\]"]
            if {$source eq "NULL"} {
                error "scan_stitch: [lindex $scan(partitions) end] has no $scan(out_port)\[$chain\]"
            }
            lassign [box_center [$source getBBox]] start_x start_y
            set in_net ""
        } else {
            set in_port [scan_port $scan(in_port) $chain]
            set in_net [head_net [$in_port getNet]]
            lassign [box_center [[lindex [$in_port getBPins] 0] getBBox]] start_x start_y
        }
        set part [end_off_first_stage [start_near $part $start_x $start_y]]
        lappend plan [list $chain $part $in_net $source]
        incr chain
    }
}
if {$chain != $scan(chains)} {
    error "scan_stitch: $chain chains planned, $scan(chains) expected"
}

# Stitch each chain from its input port through QN to SI
# The scan flops have QN only, so each stage inverts the shifted data. The
# chain file gives every flop's inversion from the chain input, for the
# shift test, and the chain's end: its output gate, or the partition pin that
# it continues into. A chain never ends on a synchronizer's first stage,
# whose output must reach nothing but its second stage.
set and_master [[ord::get_db] findMaster $scan(and_cell)]
set record [open $level_dir/scan_chains.txt w]
puts $record "# chain position inversion instance"
foreach entry $plan {
    lassign $entry chain members in_net source
    set out_port [scan_port $scan(out_port) $chain]
    set out_net [tail_net [$out_port getNet]]

    # Take the partition's scan output off its path to the port
    if {$source ne ""} {
        if {[$source getNet] ne $out_net} {
            error "scan_stitch: [[$source getInst] getName]/[[$source getMTerm] getName] does not drive $scan(out_port)\[$chain\]"
        }
        $source disconnect
        set in_net [odb::dbNet_create [block] "scan_head_$chain"]
        $source connect $in_net
        puts $record "$chain in 0 [[$source getInst] getName]/[[$source getMTerm] getName]"
    }

    set position 0
    foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $in_net
        puts $record "$chain $position [expr {$position % 2}] [$flop getName]"
        set in_net [output_net $flop QN]
        incr position
    }

    # Gate the chain output with scan enable, replacing the RTL's constant
    # The gate stands at the scan output, so that the long net ahead of it
    # toggles in functional mode too and gets repeaters. In a fence it stays
    # by the last flop instead, and fixed repeaters carry its output.
    remove_constant_driver $out_net
    set gate [odb::dbInst_create [block] $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $in_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    set group [[lindex $members end] getGroup]
    if {$group ne "NULL"} {
        $group addInst $gate
        lassign [center [lindex $members end]] x y
    } else {
        set die [[block] getDieArea]
        lassign [box_center [[lindex [$out_port getBPins] 0] getBBox]] x y
        set x [expr {min(max($x, [$die xMin] + [dbu 2.0]), [$die xMax] - [dbu 2.0])}]
        set y [expr {min(max($y, [$die yMin] + [dbu 2.0]), [$die yMax] - [dbu 2.0])}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts $record "$chain out [expr {$position % 2}] scan_out_gate_$chain"
    flow_log "chain $chain: $position flops, output inverted [expr {$position % 2}] times mod 2"
}
close $record

# Build the scan enable tree
# Sinks are grouped by place, scan(enable_fanout) to a buffer, level by
# level, and the port drives one buffer at its pin.
set buffer_master [[ord::get_db] findMaster $scan(enable_buffer)]
set sinks [leaf_sinks $enable_net]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
set tree_level 0
set buffers 0
while {1} {
    set last [expr {[llength $sinks] <= $scan(enable_fanout)}]
    set by_inst {}
    foreach iterm $sinks {
        dict lappend by_inst [$iterm getInst] $iterm
    }
    set groups [expr {$last ? 1 : ([llength $sinks] + $scan(enable_fanout) - 1) / $scan(enable_fanout)}]
    set next {}
    set group_index 0
    foreach group [split_list [serpentine [dict keys $by_inst] $column] $groups] {
        set name "scan_enable_buffer_${tree_level}_$group_index"
        set buffer [odb::dbInst_create [block] $buffer_master $name]
        set net [odb::dbNet_create [block] "scan_enable_${tree_level}_$group_index"]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            foreach iterm [dict get $by_inst $inst] {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        set count [llength $group]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED

        # Join the fence of the sinks where they all stand in one, since the
        # legalizer moves every other cell out of a fence. Left out, the
        # top's 186 enable buffers in the band were pushed up to 540 um
        # away, and the spare groups outside the band with them.
        set fences [lsort -unique [lmap inst $group { $inst getGroup }]]
        if {!$last && [llength $fences] == 1 && [lindex $fences 0] ne "NULL"} {
            [lindex $fences 0] addInst $buffer
        }
        lappend next [$buffer findITerm A]
        incr group_index
        incr buffers
    }
    if {$last} {
        break
    }
    set sinks $next
    incr tree_level
}
# Put the root buffer 2 um inside the die from the port
set port_box [[lindex [[[block] findBTerm $scan(enable_port)] getBPins] 0] getBBox]
set die [[block] getDieArea]
set root_x [expr {min(max([$port_box xMin], [$die xMin] + [dbu 2.0]), [$die xMax] - [dbu 2.0])}]
set root_y [expr {min(max([$port_box yMin], [$die yMin] + [dbu 2.0]), [$die yMax] - [dbu 2.0])}]
$buffer setLocation $root_x $root_y
flow_log "scan enable tree of $buffers buffers in [expr {$tree_level + 1}] levels"

global_connect
check_supplies
estimate_parasitics -placement
report_stage
save_checkpoint
