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

set column [dbu $scan(column_width)]
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]

# Collect the scan flops
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_stitch: no scan flops, the swap has not run"
}
set chains [split_list [serpentine $flops $column] $scan(chains)]
flow_log "[llength $flops] scan flops in $scan(chains) chains"

# Stitch each chain from its input port through QN to SI
# The scan flops have QN only, so each stage inverts the shifted data. The
# chain file gives every flop's inversion from the chain input, for the
# shift test. A chain never ends on a synchronizer's first stage, whose
# output must reach nothing but its second stage.
set and_master [[ord::get_db] findMaster $scan(and_cell)]
set record [open $level_dir/scan_chains.txt w]
puts $record "# chain position inversion instance"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set members [lindex $chains $chain]
    if {[string match $scan(sync_first_stage) [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set in_port [[block] findBTerm "$scan(in_port)\[$chain\]"]
    set out_port [[block] findBTerm "$scan(out_port)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: chain $chain has no scan ports"
    }
    set in_net [$in_port getNet]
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
    set out_net [$out_port getNet]
    remove_constant_driver $out_net
    set gate [odb::dbInst_create [block] $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $in_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    lassign [center [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts $record "$chain out [expr {$position % 2}] scan_out_gate_$chain"
    flow_log "chain $chain: $position flops, output inverted [expr {$position % 2}] times mod 2"
}
close $record

# Collect the sinks of a net through any buffers that placement added
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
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
set port_box [[lindex [[[block] findBTerm $scan(enable_port)] getBPins] 0] getBBox]
$buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - [dbu 2.0]}]
flow_log "scan enable tree of $buffers buffers in [expr {$tree_level + 1}] levels"

global_connect
check_supplies
estimate_parasitics -placement
report_stage
save_checkpoint
