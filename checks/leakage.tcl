# Leakage of a routed level

source flow/common/session.tcl
open_design typical
read_constraints 1
read_spef $level_dir/final_typical.spef

# Report the power groups
set report $level_dir/reports/leakage.rpt
report_power -digits 6 > $level_dir/reports/leakage.power.rpt

# Sum the leakage of macros and of each threshold flavour
# Macros are the memories and, at the top, the placed partitions, whose
# timing views carry no leakage. Fillers and taps are counted apart.
set flavours {SL SLVT L LVT R RVT}
set scene [sta::cmd_scene]
set totals [dict create macro 0.0 physical 0.0 other 0.0]
set counts [dict create macro 0 physical 0 other 0]
foreach name [dict values $flavours] {
    dict set totals $name 0.0
    dict set counts $name 0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set group other
    set inst [[block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        set group physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        set group [dict get $flavours $flavour]
    }
    set leakage [lindex [sta::instance_power $cell $scene] 2]
    dict set totals $group [expr {[dict get $totals $group] + $leakage}]
    dict incr counts $group
}

# Write the figures in microwatts
set channel [open $report w]
set standard 0.0
foreach group [concat [dict values $flavours] other physical macro] {
    set microwatts [expr {[dict get $totals $group] * 1e6}]
    if {$group ne "macro"} {
        set standard [expr {$standard + $microwatts}]
    }
    set line [format "leakage_uw_%s %.3f cells_%s %d" $group $microwatts $group [dict get $counts $group]]
    puts $channel $line
    flow_log $line
}
set total [expr {$standard + [dict get $totals macro] * 1e6}]
foreach line [list [format "leakage_uw_standard %.3f" $standard] [format "leakage_uw_total %.3f" $total]] {
    puts $channel $line
    flow_log $line
}
close $channel
