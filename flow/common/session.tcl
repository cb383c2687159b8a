# Stage session

set flow_level $::env(FLOW_LEVEL)
set flow_stage $::env(FLOW_STAGE)
set flow_build $::env(FLOW_BUILD)
set level_dir $flow_build/$flow_level
file mkdir $level_dir/reports

source $flow_build/tech/tech.tcl
source $flow_build/memories/memories.tcl
source flow/$flow_level/settings.tcl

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
    foreach lef $::memory_lefs {
        read_lef $lef
    }
}

proc read_libraries {corner} {
    foreach lib $::tech(libs,$corner) {
        read_liberty $lib
    }
    foreach lib $::memory_libs {
        read_liberty $lib
    }
}

# Open a netlist, or the checkpoint of the stage before
proc open_design {corner} {
    set input $::env(FLOW_INPUT)
    read_libraries $corner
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
proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc [lindex $::env(FLOW_SDC) 0]
    source $::tech(rc_tcl)
    set_dont_use $::tech(dont_use)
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
    set channel [open $report w]
    foreach line $lines {
        puts $channel $line
        flow_log $line
    }
    close $channel
}

# Write the checkpoint, and a DEF of it for the open tools
proc save_checkpoint {} {
    set base $::level_dir/$::flow_stage
    write_db $base.odb.tmp
    write_def $base.def
    file rename -force $base.odb.tmp $base.odb
    flow_log "wrote $base.odb"
}
