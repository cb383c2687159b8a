# Hold picture of one level at one corner, by endpoint class

source flow/common/session.tcl
set corner $::env(HOLD_CORNER)
set label $::env(HOLD_LABEL)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
open_design [list $corner]
read_constraints 1
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "hold picture: no parasitics $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_wire_rc -clock -layer $cts(wire_layer)
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on $cts(wire_layer)"
}

set report_file $level_dir/reports/hold_picture_${label}_$corner.rpt
set out [open $report_file w]
proc say {text} {
    puts $::out $text
}

# Margins that the flow's repairs keep above 0
set margins [list cts $cts(hold_margin)]
if {[file exists flow/$flow_level/route_settings.tcl]} {
    source flow/$flow_level/route_settings.tcl
    lappend margins route $route(hold_margin) eco $eco(hold_margin)
}
say "hold picture of $flow_level ($label) at $corner"
say "database $::env(FLOW_INPUT)"
say "parasitics $parasitics"
say "crpr_enabled [sta::crpr_enabled]"
say "flow hold margins (ps): $margins"

# Class of an endpoint, by its pin and its path's startpoint
# The classes are scan hop, data input, clock gate enable, macro pin,
# partition input, port input (scan heads included), partition output and
# output port.
proc partition_master {} {
    return [expr {[info exists ::partition(master)] ? $::partition(master) : ""}]
}

proc endpoint_class {end_pin start_pin} {
    set end_name [get_full_name $end_pin]
    set start_is_port [expr {[get_property $start_pin is_port]}]
    if {[get_property $end_pin is_port]} {
        return "output port"
    }
    set end_ref [get_property [get_cells -of_objects $end_pin] ref_name]
    if {!$start_is_port && [get_property [get_cells -of_objects $start_pin] ref_name] eq [partition_master]} {
        return "partition output"
    }
    if {$start_is_port} {
        return "port input"
    }
    if {$end_ref eq [partition_master]} {
        return "partition input"
    }
    set master [[ord::get_db] findMaster $end_ref]
    if {$master ne "NULL" && [$master isBlock]} {
        return "macro pin"
    }
    set pin_name [get_property $end_pin lib_pin_name]
    if {[string match ICG* $end_ref]} {
        return "clock gate enable"
    }
    if {$pin_name eq "SI"} {
        return "scan hop"
    }
    return "data input"
}

# Drivers on a clock path, from a clock pin back to the port
proc clock_drivers {clock_pin} {
    set drivers {}
    set pin $clock_pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        lappend drivers [get_full_name $cell]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set next ""
        foreach input $inputs {
            if {[get_property $input lib_pin_name] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return $drivers
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $candidate is_clock]} {
            return $candidate
        }
    }
    return ""
}

# Collect every hold endpoint up to 50 ps of slack, with its class
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 50]
if {![llength $ends]} {
    error "hold picture: no hold paths found"
}
set timed 0
foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set slack [get_property $path_end slack]
    set class [endpoint_class $end_pin $start_pin]
    dict lappend slacks $class $slack
    dict lappend members $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    incr timed
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

say "endpoints with hold slack up to 50 ps: $timed"
say ""
say [format "%-18s %8s %8s %8s %8s %9s %9s" class ends "<0" "<5ps" "<8ps" worst_ps median_ps]
foreach class [lsort [dict keys $slacks]] {
    set values [dict get $slacks $class]
    set under0 [llength [lsearch -all -inline -exact [lmap v $values { expr {$v < 0} }] 1]]
    set under5 [llength [lsearch -all -inline -exact [lmap v $values { expr {$v < 5} }] 1]]
    set under8 [llength [lsearch -all -inline -exact [lmap v $values { expr {$v < 8} }] 1]]
    say [format "%-18s %8d %8d %8d %8d %9.1f %9.1f" $class [llength $values] $under0 $under5 $under8 \
        [tcl::mathfunc::min {*}$values] [median $values]]
    flow_log [format "%s: %d ends up to 50 ps, %d under 0, %d under 8 ps, worst %.1f ps" $class \
        [llength $values] $under0 $under8 [tcl::mathfunc::min {*}$values]]
}

# Samples: the worst end of each class and the ends at a quarter, half and
# three quarters of those under 0
say ""
say "samples: slack, launch clock (early) and capture clock (late) arrivals, the last shared clock cell"
say "and the stages after it on each side, the pessimism removed, the library hold time, and the data delay"
foreach class [lsort [dict keys $members]] {
    set sorted [lsort -real -index 0 [dict get $members $class]]
    set failing [llength [lsearch -all -inline -exact [lmap m $sorted { expr {[lindex $m 0] < 0} }] 1]]
    set picks [list 0]
    if {$failing > 4} {
        lappend picks [expr {$failing / 4}] [expr {$failing / 2}] [expr {3 * $failing / 4}]
    }
    say ""
    say "class $class"
    foreach index [lsort -integer -unique $picks] {
        lassign [lindex $sorted $index] slack start end
        set start_pin [get_pins -quiet $start]
        if {$start_pin eq ""} {
            set start_pin [get_ports $start]
        }
        set end_pin [get_pins -quiet $end]
        if {$end_pin eq ""} {
            set end_pin [get_ports $end]
        }
        set launch_pin [clock_pin_of $start_pin]
        set capture_pin [clock_pin_of $end_pin]
        set launch "-"
        set capture "-"
        set shared "-"
        set stages "-"
        if {$launch_pin ne ""} {
            set launch [format %.1f [get_property $launch_pin arrival_min_rise]]
        }
        if {$capture_pin ne ""} {
            set capture [format %.1f [get_property $capture_pin arrival_max_rise]]
        }
        if {$launch_pin ne "" && $capture_pin ne ""} {
            set a [lreverse [clock_drivers $launch_pin]]
            set b [lreverse [clock_drivers $capture_pin]]
            set common 0
            while {$common < [llength $a] && $common < [llength $b] && [lindex $a $common] eq [lindex $b $common]} {
                incr common
            }
            set shared [expr {$common ? [lindex $a [expr {$common - 1}]] : "port"}]
            set stages "[expr {[llength $a] - $common}]/[expr {[llength $b] - $common}]"
        }
        with_output_to_variable text {
            report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 1
        }
        set crpr "-"
        set hold_time "-"
        set data "-"
        regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
        regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold_time
        if {[regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> arrival] && $launch ne "-"} {
            set data [format %.1f [expr {$arrival - $launch}]]
        }
        say [format "  %7.1f ps  %s -> %s" $slack $start $end]
        say [format "           launch %s capture %s shared %s stages %s crpr %s hold %s data %s" \
            $launch $capture $shared $stages $crpr $hold_time $data]
    }
}
close $out
flow_log "hold picture in $report_file"
