# Distance from each spare register to the nearest clock leaf

if {![info exists ::env(SPARE_CLOCK_REACH)] || ![string is double -strict $::env(SPARE_CLOCK_REACH)]} {
    error "spare clock reach: no limit in SPARE_CLOCK_REACH"
}
set limit $::env(SPARE_CLOCK_REACH)

source flow/common/session.tcl
open_design typical
read_constraints 1

proc origin {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Leaf drivers of the functional registers
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [$pin instance]]]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [[$iterm getInst] getName] [origin [$iterm getInst]]
        }
    }
}
if {![dict size $leaves]} {
    error "spare clock reach: no clock leaf found"
}

# Nearest leaf of each spare register
set rows {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
        continue
    }
    set is_register 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] eq "CLK"} {
            set is_register 1
        }
    }
    if {!$is_register} {
        continue
    }
    lassign [origin $inst] x y
    set best ""
    dict for {leaf leaf_origin} $leaves {
        lassign $leaf_origin leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    lappend rows [list [$inst getName] $x $y {*}$best]
}
if {![llength $rows]} {
    error "spare clock reach: no spare register found"
}

set report $level_dir/reports/spare_clock_reach.rpt
set channel [open $report w]
puts $channel "spare register, origin (um), nearest clock leaf, distance (um)"
set distances {}
foreach row [lsort -real -index 3 $rows] {
    lassign $row name x y distance leaf
    puts $channel [format "%-14s %8.1f %8.1f  %-40s %7.1f" $name $x $y $leaf $distance]
    lappend distances $distance
}
close $channel
set within [llength [lsearch -all -inline -not -exact [lmap d $distances { expr {$d <= $limit} }] 0]]
flow_log [format "%d spare registers, %d leaves: nearest leaf %.1f to %.1f um, %d within %g um; report in %s" \
    [llength $rows] [dict size $leaves] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
    $within $limit $report]
if {$within < [llength $rows]} {
    error [format "spare clock reach: %d of %d spare registers stand farther than %g um from every clock leaf" \
        [expr {[llength $rows] - $within}] [llength $rows] $limit]
}
flow_log "PASS spare clock reach"
