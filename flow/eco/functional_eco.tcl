# Functional ECO on the routed top

source flow/common/session.tcl
source flow/$flow_level/route_settings.tcl
source flow/eco/settings.tcl
open_design {slow fast}
read_constraints 1
set_layers
run_hook eco

# Take the fillers out
# The finish fills every free site, so the patch's cells need the fillers
# gone. The finish fills the rows again, and a filler's name gives its row
# and site, so only the fillers under new cells are lost.
remove_fillers
global_route -start_incremental

# Note each cell's master and place
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $before]
set start_nets {}
foreach net [[block] getNets] {
    dict set start_nets [$net getName] 1
}
flow_log "$start_cells cells in the routed top"

# Read the patch
set patch_file $::env(ECO_PATCH)
set channel [open $patch_file]
set operations {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lappend operations $line
}
close $channel
flow_log "[llength $operations] operations in $patch_file"

# Names of the layout
# The layout keeps the netlist's escaped names, with each bracket of a name
# that is not a bus written as \[ and \], so a name of the patch is written
# the same way before it is looked up or created.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc patch_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

# Find the layout's net for a reference of the patch
# A register's or macro's output keeps its net. An input port that feeds
# one input buffer is joined behind that buffer.
set new_nets {}
proc reference_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name [lindex $reference 1]
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
                dict set ::new_nets $name 1
            }
            return $net
        }
        pin {
            lassign [lrange $reference 1 2] inst_name pin_name
            set inst [patch_inst $inst_name]
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "eco: no pin $pin_name on $inst_name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "eco_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin_name"]
                $iterm connect $net
            }
            return $net
        }
        port - portnet {
            set bterm [[block] findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            if {$kind eq "port"} {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# Disconnect the old drivers of rewired pins and output ports
# Each old driver is a candidate for removal once the patch is in.
set candidates {}
set touched_nets {}
foreach operation $operations {
    switch [lindex $operation 0] {
        rewire {
            lassign [lrange $operation 1 2] inst_name pin_name
            set iterm [[patch_inst $inst_name] findITerm $pin_name]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                foreach driver [$old_net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend candidates [[$driver getInst] getName]
                    }
                }
                dict set touched_nets [$old_net getName] 1
                $iterm disconnect
            }
        }
        output {
            set net [[[block] findBTerm [lindex $operation 1]] getNet]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend candidates [[$driver getInst] getName]
                    $driver disconnect
                }
            }
            dict set touched_nets [$net getName] 1
        }
    }
}

# Add the new cells and registers
# A new register is built on the scan twin of its flop, as the scan swap
# builds every register, with its scan enable joined now and its scan input
# joined below, where it enters a chain.
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]
set added {}
set flops {}
set clocks {}
foreach operation $operations {
    switch [lindex $operation 0] {
        cell - flop {
            lassign [lrange $operation 1 2] inst_name master_name
            set inst_name [db_name $inst_name]
            if {[lindex $operation 0] eq "flop"} {
                if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
                    error "eco: register $inst_name is a $master_name, which has no scan twin"
                }
                set master_name SDF${edge}x${drive}${suffix}
                lappend flops $inst_name
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no cell $master_name"
            }
            if {[[block] findInst $inst_name] ne "NULL"} {
                error "eco: $inst_name is in the layout already"
            }
            set inst [odb::dbInst_create [block] $master $inst_name]
            dict set added $inst_name $inst
            if {[lindex $operation 0] eq "flop"} {
                [$inst findITerm SE] connect $enable_net
            }
        }
        pin {
            lassign [lrange $operation 1 3] inst_name pin_name
            set net [reference_net [lrange $operation 3 end]]
            [[patch_inst $inst_name] findITerm $pin_name] connect $net
            dict set touched_nets [$net getName] 1
        }
        clock {
            dict set clocks [db_name [lindex $operation 1]] [lrange $operation 3 end]
        }
    }
}
foreach operation $operations {
    switch [lindex $operation 0] {
        rewire {
            lassign [lrange $operation 1 2] inst_name pin_name
            set net [reference_net [lrange $operation 3 end]]
            [[patch_inst $inst_name] findITerm $pin_name] connect $net
            dict set touched_nets [$net getName] 1
        }
        output {
            set net [reference_net [lrange $operation 2 end]]
            set drivers 0
            foreach iterm [$net getITerms] {
                incr drivers [$iterm isOutputSignal]
            }
            if {$drivers != 1} {
                error "eco: output [lindex $operation 1] has [llength $drivers] drivers after the patch"
            }
        }
    }
}
foreach name [dict keys $touched_nets] {
    set drivers 0
    foreach iterm [[[block] findNet $name] getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {$drivers > 1} {
        error "eco: net $name has $drivers drivers after the patch"
    }
}
global_connect
flow_log "[dict size $added] cells added, [llength $flops] of them registers"

# Read the constraints again, so that they find the new cells too
read_constraints 1

# Remove the old logic that now drives nothing
# A cell goes when none of its outputs has a load. Its inputs' drivers are
# tried next, so that a dead cone goes back to the registers and ports.
proc dead_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set removed {}
while {[llength $candidates]} {
    set name [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [dict exists $added $name] || ![dead_cell $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set touched_nets [$net getName] 1
        if {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend candidates [[$driver getInst] getName]
                }
            }
        }
    }
    dict set removed $name $master
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
set removed_report $level_dir/reports/eco_removed.txt
set channel [open $removed_report w]
dict for {name master} $removed {
    puts $channel "$name $master"
}
close $channel
flow_log "[dict size $removed] cells removed, listed in $removed_report"

# Find the clock leaves of each new register's source
# The leaves are the nets of the register's clock source, behind its
# repeaters of even count, that clock registers. The register joins the
# leaf whose driver is nearest, so that it lands inside that leaf's
# cluster and keeps the skew that hold was repaired on.
proc tree_leaves {net sink_pin} {
    set leaves {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq $sink_pin} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$inverted ^ [regexp {INV} $master]}]]
                }
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}
proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    return [box_center [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
}
set leaf_sets {}
foreach name $flops {
    set source [dict get $clocks $name]
    if {![dict exists $leaf_sets $source]} {
        dict set leaf_sets $source [tree_leaves [reference_net $source] CLK]
        if {![llength [dict get $leaf_sets $source]]} {
            error "eco: no clock leaf behind $source"
        }
    }
}

# Place each new cell beside the cells that it joins
# A cell joined only to new cells takes the mean place of those, so the
# places are relaxed a few times before they are legalized.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sums {}
dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $enable_net} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[dict exists $added [$other_inst getName]]} {
                continue
            }
            lassign [inst_center $other_inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [box_center [[lindex [$bterm getBPins] 0] getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    dict set sums $name [list $sum_x $sum_y $count]
}
set core [[block] getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set locations {}
dict for {name cell_sums} $sums {
    lassign $cell_sums sum_x sum_y count
    dict set locations $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $core_center}]
}
proc relax {rounds movable} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $movable {
            relax_cell $name
        }
    }
}
proc relax_cell {name} {
    global sums locations added enable_net
    set inst [dict get $added $name]
    lassign [dict get $sums $name] sum_x sum_y count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $enable_net} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne $name && [dict exists $added $other_name]} {
                lassign [dict get $locations $other_name] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        dict set locations $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
relax 8 [dict keys $added]

# Draw each new register to the nearest leaf of its clock, three parts in
# four, so that it lands inside that leaf's cluster, and place the logic
# between the registers again.
proc nearest_leaf {source x y} {
    set best ""
    foreach leaf [dict get $::leaf_sets $source] {
        lassign [net_driver_center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    return $best
}
foreach name $flops {
    lassign [dict get $locations $name] x y
    lassign [net_driver_center [lindex [nearest_leaf [dict get $clocks $name] $x $y] 1]] leaf_x leaf_y
    dict set locations $name [list [expr {($x + 3 * $leaf_x) / 4}] [expr {($y + 3 * $leaf_y) / 4}]]
}
set logic {}
foreach name [dict keys $added] {
    if {$name ni $flops} {
        lappend logic $name
    }
}
relax 8 $logic
dict for {name inst} $added {
    lassign [dict get $locations $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every cell of the routed top is locked, so that only the new ones move.
proc lock_start_cells {status} {
    foreach inst [[block] getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement
set moved 0
dict for {name inst} $added {
    lassign [dict get $locations $name] x y
    lassign [inst_center $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
flow_log [format "new cells legalized, at most %.1f um from their first place" [microns $moved]]

# Hang each new register on the nearest leaf of its own clock
# The register joins the leaf whose driver is nearest, so that it lands
# inside that leaf's cluster and keeps the skew that hold was repaired on.
set hung {}
foreach name $flops {
    set source [dict get $clocks $name]
    set inst [dict get $added $name]
    lassign [inst_center $inst] x y
    set best [nearest_leaf $source $x $y]
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    dict set touched_nets [$leaf getName] 1
    dict lappend hung [$leaf getName] $name
    if {[microns [lindex $best 0]] > $eco_patch(leaf_distance)} {
        flow_log [format "%s is %.1f um from its nearest leaf driver" $name [microns [lindex $best 0]]]
    }
}
flow_log "[llength $flops] registers hung on [dict size $hung] clock leaves"

# Join each new register's scan enable to a near leaf of its tree
# The scan enable port feeds a buffer tree, and a register joined at the
# port would load the long wire from the south edge. Each leaf takes a few
# new loads at most, so that its buffer keeps its slew.
set enable_leaves [tree_leaves $enable_net SE]
set enable_hung {}
foreach name $flops {
    set inst [dict get $added $name]
    lassign [inst_center $inst] x y
    set best ""
    foreach leaf $enable_leaves {
        if {[dict exists $enable_hung [$leaf getName]]
            && [dict get $enable_hung [$leaf getName]] >= $eco_patch(enable_leaf_loads)} {
            continue
        }
        lassign [net_driver_center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable leaf for $name"
    }
    set leaf [lindex $best 1]
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $leaf
    dict set touched_nets [$leaf getName] 1
    dict incr enable_hung [$leaf getName]
}
flow_log "[llength $flops] registers joined to [dict size $enable_hung] scan enable leaves"

# Put each new register into a chain of its clock
# It follows the nearest register of that chain, whose scan path it takes
# over, so that each chain grows only by the registers added to it.
set chain_file $::env(ECO_CHAINS)
set channel [open $chain_file]
set chains {}
set starts {}
set gates {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {![regexp {^\s*(\d+)\s+(\S+)\s+([01])\s+(\S+)\s*$} $line - chain position inversion name]} {
        error "eco: $chain_file: cannot read '$line'"
    }
    if {$position eq "in"} {
        dict set starts $chain $name
    } elseif {$position eq "out"} {
        dict set gates $chain $name
    } else {
        dict lappend chains $chain $name
    }
}
close $channel
set chain_clock {}
set first 0
foreach {clock count} $scan(clock_chains) {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        dict set chain_clock $chain $clock
    }
    incr first $count
}
proc clock_port_of {source} {
    if {[lindex $source 0] eq "port"} {
        return [lindex $source 1]
    }
    set net [[[patch_inst [lindex $source 1]] findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: no port behind the clock of [lindex $source 1]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "eco_scan_[string map {. _ [ _ ] _ $ _} [$inst getName]]"]
        $iterm connect $net
    }
    return $net
}
# Each chain of a clock takes an equal share of that clock's new registers
set quota {}
foreach name $flops {
    dict incr quota [clock_port_of [dict get $clocks $name]]
}
set chain_count {}
dict for {chain clock} $chain_clock {
    dict incr chain_count $clock
}
dict for {clock count} $quota {
    dict set quota $clock [expr {($count + [dict get $chain_count $clock] - 1) / [dict get $chain_count $clock]}]
}
set grown {}
foreach name $flops {
    set inst [dict get $added $name]
    set clock [clock_port_of [dict get $clocks $name]]
    lassign [inst_center $inst] x y
    set best ""
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock
            || ([dict exists $grown $chain] && [dict get $grown $chain] >= [dict get $quota $clock])} {
            continue
        }
        set index 0
        foreach member $members {
            lassign [inst_center [[block] findInst $member]] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $index]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "eco: no chain of $clock for $name"
    }
    lassign $best distance chain index
    set members [dict get $chains $chain]
    if {$index + 1 < [llength $members]} {
        set next_pin [[[block] findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
    } else {
        set next_pin [[[block] findInst [dict get $gates $chain]] findITerm A]
    }
    set scan_net [$next_pin getNet]
    [$inst findITerm SI] connect $scan_net
    $next_pin disconnect
    $next_pin connect [qn_net $inst]
    dict set touched_nets [$scan_net getName] 1
    dict set touched_nets [[qn_net $inst] getName] 1
    dict set chains $chain [linsert $members [expr {$index + 1}] $name]
    dict incr grown $chain
}
set channel [open $level_dir/scan_chains.txt w]
puts $channel "# chain position inversion instance"
dict for {chain members} $chains {
    if {[dict exists $starts $chain]} {
        puts $channel "$chain in 0 [dict get $starts $chain]"
    }
    set position 0
    foreach member $members {
        puts $channel "$chain $position [expr {$position % 2}] $member"
        incr position
    }
    puts $channel "$chain out [expr {$position % 2}] [dict get $gates $chain]"
}
close $channel
dict for {chain count} $grown {
    flow_log "chain $chain grows by $count to [llength [dict get $chains $chain]] registers"
}

# Route the nets whose pins changed
# The router keeps a net's wires unless they are destroyed, and a wire left
# on a moved or new pin would be an open.
proc route_changes {label} {
    set changed {}
    foreach name [dict keys $::touched_nets] {
        set net [[block] findNet $name]
        if {$net ne "NULL"} {
            dict set changed $name $net
        }
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::before $name] && [dict get $::before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    set destroyed 0
    dict for {name net} $changed {
        dict set ::rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    flow_log "$label: [dict size $changed] nets to route, $destroyed of them had wires"
    global_route -end_incremental
    set top_layer [lindex [split $::route(signal_layers) -] end]
    set report $::level_dir/reports/$::flow_stage.$label.drc.rpt
    detailed_route -output_drc $report -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    if {![file exists $report]} {
        error "eco: no violations report written"
    }
    flow_log "$label: $violations router violations"
    return [list $violations $report]
}

# Time the routed wires
proc read_extracted {label} {
    extract_parasitics -ext_model_file $::tech(rcx_rules)
    set spef $::level_dir/$::flow_stage.$label.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    flow_log [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set rerouted {}
lassign [route_changes patch] patch_violations
read_extracted patch

# Repair the patch on its extracted wires
# Cells of the routed top keep their size and place, and nets of the
# routed top that the patch does not touch keep their wires, so repair
# sizes only the new cells and buffers only the patch's nets. Hold gets a
# wider margin there. Scan enable stays free in the slew and hold repair,
# so that the new scan hops are repaired too.
set patch_nets $rerouted
global_route -start_incremental
set touched_nets {}
foreach name [dict keys $before] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && [dict exists $start_nets $name] && ![dict exists $patch_nets $name]
        && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]
repair_timing -setup -setup_margin $eco(setup_margin)
unset_case_analysis [get_ports $scan(enable_port)]
repair_timing -hold -hold_margin $eco_patch(hold_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach name [dict keys $before] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement
lassign [route_changes repair] violations violations_report
set violations [expr {max($violations, $patch_violations)}]
flow_log "router violations $violations, report in $violations_report"
set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
flow_log "antenna violations $antennas"
read_extracted after
unset_case_analysis [get_ports $scan(enable_port)]
flow_log [format "after the ECO, scan enable free: hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set_case_analysis 0 [get_ports $scan(enable_port)]

# Report what the ECO changed
set resized 0
set moved_cells 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved_cells
    }
}
set new_cells 0
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr new_cells
    }
}
set channel [open $level_dir/reports/eco_added.txt w]
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel
set channel [open $level_dir/reports/eco_summary.txt w]
puts $channel "cells_added $new_cells"
puts $channel "cells_removed [dict size $removed]"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved_cells"
puts $channel "nets_rerouted [dict size $rerouted]"
puts $channel "registers_added [llength $flops]"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
flow_log "cells added $new_cells, removed [dict size $removed], resized $resized, moved $moved_cells, nets rerouted [dict size $rerouted]"
if {$moved_cells} {
    error "eco: $moved_cells cells of the routed top moved"
}
report_stage
set channel [open $level_dir/reports/$flow_stage.rpt a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
save_checkpoint
