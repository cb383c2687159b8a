# Metal-only ECO on the routed top

source flow/common/session.tcl
source flow/$flow_level/route_settings.tcl
source flow/eco/settings.tcl
if {[info exists ::env(ECO_CHANGE_SETTINGS)] && $::env(ECO_CHANGE_SETTINGS) ne ""} {
    source $::env(ECO_CHANGE_SETTINGS)
}
open_design {slow fast}
read_constraints 1
set_routing_layers -signal $eco_metal(signal_layers) -clock $eco_metal(signal_layers)
flow_log "routing held to $eco_metal(signal_layers)"

# Note every cell's master and place, which the stage must keep
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
flow_log "[dict size $before] cells in the routed top"
global_route -start_incremental

# Read the patch
set patch_file $::env(ECO_PATCH)
set channel [open $patch_file]
set operations {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend operations $line
}
close $channel
flow_log "[llength $operations] operations in $patch_file"

proc db_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc layout_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name in the layout"
    }
    return $inst
}
proc inst_center {inst} {
    return [box_center [$inst getBBox]]
}
proc bterm_center {bterm} {
    return [box_center [[lindex [$bterm getBPins] 0] getBBox]]
}

# Sort the operations
# Patch cells are named by the patch; each maps to a spare below.
set patch_cells {}
set tie_cells {}
set flops {}
set clocks {}
set pins {}
set rewires {}
set outputs {}
foreach operation $operations {
    set kind [lindex $operation 0]
    switch $kind {
        cell - flop {
            lassign [lrange $operation 1 2] name master
            if {[regexp {^TIE(LO|HI)} $master -> level]} {
                dict set tie_cells $name $level
                continue
            }
            if {$kind eq "flop"} {
                if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
                    error "metal eco: register $name is a $master, which has no scan twin"
                }
                set master SDF${edge}x${drive}${suffix}
                lappend flops $name
            }
            dict set patch_cells $name $master
        }
        pin {
            lappend pins [lrange $operation 1 end]
        }
        clock {
            dict set clocks [lindex $operation 1] [lrange $operation 3 end]
        }
        rewire {
            lappend rewires [lrange $operation 1 end]
        }
        output {
            lappend outputs [lrange $operation 1 end]
        }
        default {
            error "metal eco: cannot read '$operation'"
        }
    }
}
flow_log "[dict size $patch_cells] cells, [llength $flops] of them registers, [dict size $tie_cells] tie cells, [llength $rewires] pins rewired, [llength $outputs] output ports"

# Find the free spares by function
# A spare is free while all its inputs sit on its group's tie net and none
# of its outputs is connected. Its threshold flavour is fixed in the base
# layers, so any flavour serves.
proc cell_function {master} {
    regsub {_ASAP7_75t_\w+$} $master {} function
    return $function
}
proc spare_group {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    return $group
}
set free {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
        continue
    }
    set is_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set is_free 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
            set is_free 0
        }
    }
    if {$is_free} {
        dict lappend free [cell_function [[$inst getMaster] getName]] $inst
    }
}
set free_count 0
dict for {master insts} $free {
    incr free_count [llength $insts]
}
flow_log "$free_count free spares of [dict size $free] masters"

# Where each reference of the patch lies, for the wanted places
# A new net lies where the patch cells on it are; other references lie at
# the existing pin or port that they name.
set net_cells {}
set cell_references {}
foreach pin_operation $pins {
    dict set cell_references [lindex $pin_operation 0] [lindex $pin_operation 1] [lrange $pin_operation 2 end]
}
foreach pin_operation $pins {
    lassign $pin_operation name pin kind
    if {$kind eq "new"} {
        dict lappend net_cells [lindex $pin_operation 3] $name
    }
}
proc reference_place {reference} {
    switch [lindex $reference 0] {
        pin {
            return [inst_center [layout_inst [lindex $reference 1]]]
        }
        port - portnet {
            set bterm [[block] findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "metal eco: no port [lindex $reference 1]"
            }
            return [bterm_center $bterm]
        }
    }
    return ""
}
set anchors {}
foreach pin_operation $pins {
    lassign $pin_operation name pin
    set point [reference_place [lrange $pin_operation 2 end]]
    if {$point ne "" && [dict exists $patch_cells $name] && $pin ni {SE SI}} {
        dict lappend anchors $name $point
    }
}
foreach rewire $rewires {
    lassign $rewire inst_name pin
    set reference [lrange $rewire 2 end]
    if {[lindex $reference 0] eq "new"} {
        foreach name [dict get $net_cells [lindex $reference 1]] {
            dict lappend anchors $name [inst_center [layout_inst $inst_name]]
        }
    }
}
foreach output $outputs {
    set port [lindex $output 0]
    foreach pin_operation $pins {
        if {[lrange $pin_operation 2 end] eq [list portnet $port]} {
            dict lappend anchors [lindex $pin_operation 0] [bterm_center [[block] findBTerm $port]]
        }
    }
}
set core [[block] getCoreArea]
set core_center [box_center $core]
set places {}
dict for {name master} $patch_cells {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    } else {
        dict set places $name $core_center
    }
}
# Relax each cell towards the patch cells that share its new nets
set neighbours {}
dict for {net names} $net_cells {
    foreach name $names {
        foreach other $names {
            if {$other ne $name && [dict exists $patch_cells $other]} {
                dict lappend neighbours $name $other
            }
        }
    }
}
proc relax {rounds names} {
    global places anchors neighbours
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $names {
            set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
            if {[dict exists $neighbours $name]} {
                foreach other [dict get $neighbours $name] {
                    lappend points [dict get $places $other]
                }
            }
            if {![llength $points]} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
relax 8 [dict keys $patch_cells]

# Map each patch cell onto a free spare of its master
# A spare's cost for a cell is the wire that it would need: the Manhattan
# distances to the cell's fixed pins and ports and to its patch neighbours,
# at their spares once they have one and at their wanted places until then.
# Registers go first, then the logic, relaxed again around the registers'
# spares. Within each kind the cell whose best spare is cheapest against
# its second best goes last: each round maps the cell with the largest
# regret (second best cost less best), so that a cell with one good spare
# gets it before another cell takes it.
set mapping {}
set groups {}
set distances {}
set stand_ins {}
proc spare_cost {name inst} {
    global anchors neighbours places
    lassign [inst_center $inst] x y
    set cost 0
    if {[dict exists $anchors $name]} {
        foreach point [dict get $anchors $name] {
            set cost [expr {$cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
    }
    if {[dict exists $neighbours $name]} {
        foreach other [dict get $neighbours $name] {
            lassign [dict get $places $other] other_x other_y
            set cost [expr {$cost + abs($other_x - $x) + abs($other_y - $y)}]
        }
    }
    return $cost
}
# A stand-in that joins several of the cell's pins onto one of its own
# fits only where those pins share a net
proc stand_in_fits {name pin_map} {
    set joined {}
    dict for {pin spare_pin} $pin_map {
        set reference [dict get $::cell_references $name $pin]
        if {[dict exists $joined $spare_pin] && [dict get $joined $spare_pin] ne $reference} {
            return 0
        }
        dict set joined $spare_pin $reference
    }
    return 1
}
proc spare_candidates {name} {
    global patch_cells free eco_metal
    set function [cell_function [dict get $patch_cells $name]]
    set candidates {}
    if {[dict exists $free $function]} {
        foreach inst [dict get $free $function] {
            lappend candidates [list $inst {}]
        }
    }
    if {[dict exists $eco_metal(stand_ins) $function]} {
        foreach {spare_function pin_map high} [dict get $eco_metal(stand_ins) $function] {
            if {![stand_in_fits $name $pin_map]} {
                continue
            }
            if {[dict exists $free $spare_function]} {
                foreach inst [dict get $free $spare_function] {
                    lappend candidates [list $inst [list $spare_function $pin_map $high]]
                }
            }
        }
    }
    if {![llength $candidates]} {
        error "metal eco: no free spare $function, nor one to stand in, for $name"
    }
    return $candidates
}
proc map_cells {names} {
    global patch_cells free places mapping groups distances stand_ins eco_metal
    while {[llength $names]} {
        set pick ""
        foreach name $names {
            set costs {}
            foreach candidate [spare_candidates $name] {
                lassign $candidate inst stand_in
                set cost [spare_cost $name $inst]
                if {$stand_in ne ""} {
                    set cost [expr {$cost + [dbu $eco_metal(stand_in_cost)]}]
                }
                lappend costs [list $cost $inst $stand_in]
            }
            set costs [lsort -real -index 0 $costs]
            set best [lindex $costs 0]
            set regret [expr {[llength $costs] > 1 ? [lindex $costs 1 0] - [lindex $best 0] : 1e12}]
            if {$pick eq "" || $regret > [lindex $pick 0]} {
                set pick [list $regret $name [lindex $best 1] [lindex $best 2]]
            }
        }
        lassign $pick regret name inst stand_in
        set master [cell_function [dict get $patch_cells $name]]
        lassign [dict get $places $name] x y
        lassign [inst_center $inst] spare_x spare_y
        set distance [microns [expr {hypot($spare_x - $x, $spare_y - $y)}]]
        if {$distance > $eco_metal(spare_distance)} {
            error [format "metal eco: the free spare %s for %s, %s, is %.1f um from its place, over %g um" \
                $master $name [$inst getName] $distance $eco_metal(spare_distance)]
        }
        set spare_function [cell_function [[$inst getMaster] getName]]
        dict set free $spare_function [lsearch -all -inline -not -exact [dict get $free $spare_function] $inst]
        dict set mapping $name $inst
        dict set groups $name [spare_group $inst]
        dict set distances $name $distance
        dict set places $name [inst_center $inst]
        if {$stand_in ne ""} {
            dict set stand_ins $name $stand_in
        }
        set names [lsearch -all -inline -not -exact $names $name]
    }
}
map_cells $flops
set logic {}
foreach name [dict keys $patch_cells] {
    if {$name ni $flops} {
        lappend logic $name
    }
}
relax 8 $logic
map_cells $logic
if {[dict size $mapping]} {
    flow_log [format "%d patch cells on spares, %d of them on a stand-in, the farthest %.1f um from its place" \
        [dict size $mapping] [dict size $stand_ins] [tcl::mathfunc::max {*}[dict values $distances]]]
}

# A spare register takes the name of the patch's register
# The equivalence proof pairs registers by name first, and a register of
# the patched RTL that finds no register of its name leaves the proof
# undecided. A gate keeps its spare name. metal_eco_renamed.txt lists
# each register's spare name and new name.
set renamed {}
set channel [open $level_dir/reports/metal_eco_renamed.txt w]
foreach name $flops {
    set inst [dict get $mapping $name]
    set spare_name [$inst getName]
    dict set renamed [db_name $name] $spare_name
    if {![$inst rename [db_name $name]]} {
        error "metal eco: $spare_name cannot take the name $name"
    }
    puts $channel "$spare_name [$inst getName]"
}
close $channel

# Free a spare's pin from its group's tie net
# Spare gates, tie cells and tie nets are dont_touch, so that repair keeps
# them. A spare that the patch takes becomes a cell of the design and loses
# the mark; the tie nets get it back once the patch is in.
set touched_nets {}
set tie_nets_held {}
dict for {name inst} $mapping {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set tie_nets_held [$net getName] $net
        }
    }
}
proc spare_pin {name pin} {
    set inst [dict get $::mapping $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $pin on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
        $iterm disconnect
    }
    return $iterm
}

# Take a logic 1 from a group's free inverter or NOR2
# Their inputs sit on the group's tie-low net, so the output is high. The
# group of the cell that needs it serves first, then the nearest group.
set logic_ones {}
proc logic_one_net {group x y} {
    global logic_ones free touched_nets
    if {[dict exists $logic_ones $group]} {
        return [lindex [dict get $logic_ones $group] 0]
    }
    set driver ""
    foreach function {INVx2 NOR2x1} {
        if {![dict exists $free $function]} {
            continue
        }
        foreach inst [dict get $free $function] {
            if {[spare_group $inst] == $group} {
                set driver $inst
                break
            }
        }
        if {$driver ne ""} {
            break
        }
    }
    if {$driver eq ""} {
        set best ""
        foreach function {INVx2 NOR2x1} {
            if {![dict exists $free $function]} {
                continue
            }
            foreach inst [dict get $free $function] {
                lassign [inst_center $inst] spare_x spare_y
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $inst]
                }
            }
        }
        if {$best eq ""} {
            error "metal eco: no free inverter or NOR2 left for a logic 1 near group $group"
        }
        set driver [lindex $best 1]
    }
    set function [cell_function [[$driver getMaster] getName]]
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $driver]
    $driver setDoNotTouch 0
    set net [odb::dbNet_create [block] "[$driver getName]_high"]
    [$driver findITerm Y] connect $net
    dict set touched_nets [$net getName] 1
    dict set logic_ones $group [list $net $driver]
    return $net
}

# Output ports keep their buffers: each buffer's input goes to a new net,
# which the patch's driver takes
set port_nets {}
foreach output $outputs {
    set port [lindex $output 0]
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "metal eco: no port $port"
    }
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
        error "metal eco: port $port has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set buffer [$driver getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        if {$old ne "NULL"} {
            dict set touched_nets [$old getName] 1
        }
        $input disconnect
        set new_net [odb::dbNet_create [block] "eco_port_[string map {[ _ ] _} $port]"]
        $input connect $new_net
        dict set port_nets $port $new_net
    } else {
        dict set touched_nets [$net getName] 1
        $driver disconnect
        dict set port_nets $port $net
    }
}

# Tie cells of the patch take the tie net, or the logic 1, of the group
# nearest to the loads of their output net
set tie_nets {}
foreach pin_operation $pins {
    lassign $pin_operation name pin kind
    if {[dict exists $tie_cells $name] && $kind eq "new"} {
        set net_name [lindex $pin_operation 3]
        set loads {}
        if {[dict exists $net_cells $net_name]} {
            foreach load [dict get $net_cells $net_name] {
                if {[dict exists $places $load]} {
                    lappend loads $load
                }
            }
        }
        set point $core_center
        if {[llength $loads]} {
            set point [dict get $places [lindex $loads 0]]
        } else {
            foreach output $outputs {
                if {[lrange $output 1 end] eq [list new $net_name]} {
                    set point [bterm_center [[block] findBTerm [lindex $output 0]]]
                }
            }
        }
        lassign $point x y
        set best ""
        foreach inst [[block] getInsts] {
            if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
                lassign [inst_center $inst] tie_x tie_y
                set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $group]
                }
            }
        }
        if {$best eq ""} {
            error "metal eco: no spare tie net for $name"
        }
        set group [lindex $best 1]
        if {[dict get $tie_cells $name] eq "HI"} {
            dict set tie_nets $net_name [logic_one_net $group $x $y]
        } else {
            dict set tie_nets $net_name [[block] findNet "spare_${group}_low"]
        }
    }
}

# The layout's net for a reference of the patch
proc reference_net {reference} {
    switch [lindex $reference 0] {
        new {
            set name [lindex $reference 1]
            if {[dict exists $::tie_nets $name]} {
                return [dict get $::tie_nets $name]
            }
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
            }
            return $net
        }
        pin {
            lassign [lrange $reference 1 2] inst_name pin_name
            set iterm [[layout_inst $inst_name] findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "metal eco: no pin $pin_name on $inst_name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "eco_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin_name"]
                $iterm connect $net
            }
            return $net
        }
        portnet {
            return [dict get $::port_nets [lindex $reference 1]]
        }
        port {
            set bterm [[block] findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "metal eco: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "metal eco: unknown reference $reference"
}

# Rewire the existing pins; their old drivers stay in place
set unloaded {}
foreach rewire $rewires {
    lassign $rewire inst_name pin
    set iterm [[layout_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    set net [reference_net [lrange $rewire 2 end]]
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

# Join the spares' pins as the patch says
foreach pin_operation $pins {
    lassign $pin_operation name pin
    if {[dict exists $tie_cells $name]} {
        continue
    }
    if {![dict exists $mapping $name]} {
        error "metal eco: pin of $name, which is no cell of the patch"
    }
    if {[dict exists $stand_ins $name]} {
        set pin_map [lindex [dict get $stand_ins $name] 1]
        if {[dict exists $pin_map $pin]} {
            set pin [dict get $pin_map $pin]
        } elseif {$pin ne "Y"} {
            error "metal eco: the stand-in for $name has no pin for $pin"
        }
    }
    set iterm [spare_pin $name $pin]
    set net [reference_net [lrange $pin_operation 2 end]]
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

# Hold the stand-ins' extra pins at a logic 1
dict for {name stand_in} $stand_ins {
    set inst [dict get $mapping $name]
    foreach pin [lindex $stand_in 2] {
        lassign [inst_center $inst] x y
        [spare_pin $name $pin] connect [logic_one_net [dict get $groups $name] $x $y]
    }
}

# Write the mapping table and the spares left free
set channel [open $level_dir/reports/metal_eco_spares.txt w]
puts $channel "# patch cell, spare, group, master, stand-in for, distance from its wanted place (um)"
dict for {name inst} $mapping {
    set stand_in [expr {[dict exists $stand_ins $name] ? [cell_function [dict get $patch_cells $name]] : "-"}]
    puts $channel [format "cell %s %s %s %s %s %.1f" $name [$inst getName] [dict get $groups $name] \
        [[$inst getMaster] getName] $stand_in [dict get $distances $name]]
}
dict for {group one} $logic_ones {
    lassign $one net driver
    puts $channel [format "logic_one %s %s %s %s" [$net getName] [$driver getName] [spare_group $driver] [[$driver getMaster] getName]]
}
dict for {function insts} $free {
    puts $channel "free $function [llength $insts]"
}
close $channel
flow_log "[dict size $logic_ones] logic 1 nets; table in $level_dir/reports/metal_eco_spares.txt"
set channel [open $level_dir/reports/metal_eco_used.txt w]
dict for {name inst} $mapping {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
dict for {group one} $logic_ones {
    set driver [lindex $one 1]
    puts $channel "[$driver getName] [[$driver getMaster] getName]"
}
close $channel

# Clock, scan enable and chain of each new register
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
    return [bterm_center [lindex [$net getBTerms] 0]]
}
proc nearest_net {nets x y {skip {}}} {
    set best ""
    foreach net $nets {
        if {[$net getName] in $skip} {
            continue
        }
        lassign [net_driver_center $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return $best
}
set leaf_sets {}
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]
set enable_leaves [tree_leaves $enable_net SE]
set enable_loads {}
foreach name $flops {
    set inst [dict get $mapping $name]
    lassign [inst_center $inst] x y
    set source [dict get $clocks $name]
    if {![dict exists $leaf_sets $source]} {
        dict set leaf_sets $source [tree_leaves [reference_net $source] CLK]
        if {![llength [dict get $leaf_sets $source]]} {
            error "metal eco: no clock leaf behind $source"
        }
    }
    lassign [nearest_net [dict get $leaf_sets $source] $x $y] distance leaf
    [spare_pin $name CLK] connect $leaf
    dict set touched_nets [$leaf getName] 1
    flow_log [format "%s on %s: clock leaf driver %.1f um away" $name [$inst getName] [microns $distance]]
    set full [lmap leaf_name [dict keys $enable_loads] {
        expr {[dict get $enable_loads $leaf_name] >= $eco_patch(enable_leaf_loads) ? $leaf_name : [continue]}
    }]
    set best [nearest_net $enable_leaves $x $y $full]
    if {$best eq ""} {
        error "metal eco: no scan enable leaf for $name"
    }
    set leaf [lindex $best 1]
    [spare_pin $name SE] connect $leaf
    dict set touched_nets [$leaf getName] 1
    dict incr enable_loads [$leaf getName]
}

# Put each new register into a chain of its clock, between two registers
# of its own clock leaf where a chain has such a pair, else after a
# register of its leaf, else after the chain's nearest register, so that
# the new scan hops share the clock leaf and keep their hold, as the flow
# orders its chains by leaf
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
        error "metal eco: $chain_file: cannot read '$line'"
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
    set net [[[layout_inst [lindex $source 1]] findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "metal eco: no port behind the clock of [lindex $source 1]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
foreach name $flops {
    set inst [dict get $mapping $name]
    set clock [clock_port_of [dict get $clocks $name]]
    lassign [inst_center $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    set best ""
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock} {
            continue
        }
        set index 0
        foreach member $members {
            set member_inst [[block] findInst $member]
            lassign [inst_center $member_inst] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            set rank 2
            if {[[$member_inst findITerm CLK] getNet] eq $leaf} {
                set rank 1
                if {$index + 1 < [llength $members]
                    && [[[[block] findInst [lindex $members [expr {$index + 1}]]] findITerm CLK] getNet] eq $leaf} {
                    set rank 0
                }
            }
            if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $rank $distance $chain $index]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "metal eco: no chain of $clock for $name"
    }
    lassign $best rank distance chain index
    set members [dict get $chains $chain]
    if {$index + 1 < [llength $members]} {
        set next_pin [[[block] findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
    } else {
        set next_pin [[[block] findInst [dict get $gates $chain]] findITerm A]
    }
    set scan_net [$next_pin getNet]
    [spare_pin $name SI] connect $scan_net
    set qn [$inst findITerm QN]
    set qn_net [$qn getNet]
    if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create [block] "eco_scan_[$inst getName]"]
        $qn connect $qn_net
    }
    $next_pin disconnect
    $next_pin connect $qn_net
    dict set touched_nets [$scan_net getName] 1
    dict set touched_nets [$qn_net getName] 1
    dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
    flow_log [format "%s joins chain %d after %s, %s" [$inst getName] $chain [lindex $members $index] \
        [lindex {"both neighbours on its clock leaf" "its predecessor on its clock leaf" "on another clock leaf"} $rank]]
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

# Every touched net has one driver at most
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {$drivers > 1} {
        error "metal eco: net $name has $drivers drivers after the patch"
    }
}

# Cells that the patch left without a load stay in place
foreach inst [[block] getInsts] {
    if {[regexp {^spare_} [$inst getName]] || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set outputs_seen 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs_seen
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]]
            || [llength [lmap other [$net getITerms] { expr {[$other isInputSignal] ? 1 : [continue]} }]])} {
            set loaded 1
        }
    }
    if {$outputs_seen && !$loaded && [dict exists $before [$inst getName]]} {
        set net_names [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
        }]
        if {[llength [lmap name $net_names { expr {[dict exists $touched_nets $name] ? 1 : [continue]} }]]} {
            lappend unloaded [$inst getName]
        }
    }
}
flow_log "[llength $unloaded] cells left without a load by the patch, kept in place: [lrange $unloaded 0 5]"
dict for {name net} $tie_nets_held {
    $net setDoNotTouch 1
}
global_connect
read_constraints 1

# Route the touched nets
# A touched net loses its whole wire, so the stage stops when that wire
# reaches a layer above the change's own, which must stay as it was.
set top_level [[[[block] getTech] findLayer [lindex [split $eco_metal(signal_layers) -] end]] getRoutingLevel]
proc shape_level {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [[$via getTopLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
}
set destroyed 0
set rerouted 0
set shape [odb::new_dbShape]
set shape_iterator [odb::new_dbWireShapeItr]
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[shape_level $shape] > $top_level} {
                error "metal eco: the touched net $name has a wire above $eco_metal(signal_layers), whose removal would change a frozen layer"
            }
        }
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
flow_log "$rerouted nets to route, $destroyed of them had wires"

# Hold the nets on frozen layers as special wires
# The router moves the wires of neighbouring nets, whatever their wire type
# or dont_touch mark, and it stops on a routed database whose top layer is
# lowered. Every net that the patch left alone and that has a shape above
# the change's top layer is therefore made special for the routing, with its
# shapes copied into special wires, and gets its own wire back afterwards.
# The router may move the other nets on the change's layers alone.
set held {}
set held_shapes 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set above 0
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[shape_level $shape] > $top_level} {
            set above 1
            break
        }
    }
    if {!$above} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $special_wire]
}
flow_log "[dict size $held] nets on frozen layers held as special wires, $held_shapes shapes"

# Route the touched nets on the change's layers
global_route -end_incremental
set top_layer [lindex [split $eco_metal(signal_layers) -] end]
set violations_report $level_dir/reports/$flow_stage.drc.rpt
detailed_route -output_drc $violations_report -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
flow_log "router violations $violations, report in $violations_report"

# Give the held nets their wires back
dict for {net pair} $held {
    lassign $pair wire special_wire
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    $wire attach $net
}
flow_log "[dict size $held] held nets have their own wires again"
set antennas [check_antennas -report_file $level_dir/reports/$flow_stage.antenna.rpt]
flow_log "antenna violations $antennas"

# Time the routed wires, with scan enable held and free
extract_parasitics -ext_model_file $tech(rcx_rules)
set spef $level_dir/$flow_stage.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports $scan(enable_port)]
set hold_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports $scan(enable_port)]
flow_log [format "after the patch: setup %.1f ps, hold %.1f ps, hold with scan enable free %.1f ps" $setup $hold $hold_shift]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/reports/$flow_stage.setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} > $level_dir/reports/$flow_stage.hold.rpt

# The base layers: every cell of the routed top keeps its master and place,
# and no cell is added or removed
set changed_cells {}
set present {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    dict set present $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed_cells [$inst getName]
    }
}
set lost 0
foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
        incr lost
    }
}
set channel [open $level_dir/reports/metal_eco_summary.txt w]
puts $channel "patch_cells [dict size $mapping]"
puts $channel "registers [llength $flops]"
puts $channel "tie_nets_taken [dict size $tie_nets]"
puts $channel "pins_rewired [llength $rewires]"
puts $channel "output_ports [llength $outputs]"
puts $channel "cells_unloaded [llength $unloaded]"
puts $channel "cells_changed [llength $changed_cells]"
puts $channel "cells_removed $lost"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel [format "setup_ps %.1f" $setup]
puts $channel [format "hold_ps %.1f" $hold]
puts $channel [format "hold_shift_ps %.1f" $hold_shift]
close $channel
if {[llength $changed_cells] || $lost} {
    error "metal eco: [llength $changed_cells] cells added, moved or resized and $lost removed, such as [lrange $changed_cells 0 2]"
}
if {$violations} {
    error "metal eco: $violations router violations"
}
report_stage
save_checkpoint
