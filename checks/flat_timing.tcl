# Flat timing across the hierarchy

proc say {message} {
    puts "flat_timing: $message"
}

proc fail {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

proc setting {name {default "required"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq "required"} {
        fail "$name is not set"
    }
    return $default
}

proc existing {path what} {
    if {![file isfile $path]} {
        fail "no $what $path"
    }
    return $path
}

proc ps {value} {
    return [format %.1f $value]
}

# Collect the inputs
set build [setting FLAT_BUILD]
set mode [setting FLAT_MODE]
set sdc [existing [setting FLAT_SDC] "constraints"]
set top [setting FLAT_TOP lpm_top]
set partition [setting FLAT_PARTITION lpm_slice]
set top_netlist [existing [setting FLAT_TOP_NETLIST] "top netlist"]
set partition_netlist [existing [setting FLAT_PARTITION_NETLIST] "partition netlist"]
set top_spef [setting FLAT_TOP_SPEF ""]
set partition_spef [setting FLAT_PARTITION_SPEF ""]
set clocks [setting FLAT_CLOCKS ideal]
set corners [setting FLAT_CORNERS "slow fast typical"]
set report_file [setting FLAT_REPORT]
set path_count [setting FLAT_PATH_COUNT 5]
foreach spef [list $top_spef $partition_spef] {
    if {$spef ne ""} {
        existing $spef "parasitics file"
    }
}
if {$clocks ni {ideal propagated}} {
    fail "FLAT_CLOCKS is $clocks, not ideal or propagated"
}
source [existing $build/tech/tech.tcl "technology settings"]
source [existing $build/memories/memories.tcl "memory list"]

# Read every corner's libraries, without the partition's timing view
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $tech(libs,$corner) $memory_libs] {
        read_liberty -corner $corner [existing $lib "Liberty file"]
    }
}

# Link the top with the partition netlist under it
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
if {![llength $instances]} {
    fail "$top holds no instance of $partition"
}
say "$top linked with [llength $instances] instances of $partition from its netlist ([join $instances {, }])"

# Read the parasitics of each level
if {$top_spef ne ""} {
    if {[catch {read_spef $top_spef} message]} {
        fail "cannot read $top_spef: $message"
    }
    say "parasitics of $top from $top_spef"
} else {
    say "no parasitics for $top: wires are not timed"
}
if {$partition_spef ne ""} {
    foreach instance $instances {
        if {[catch {read_spef -path $instance $partition_spef} message]} {
            fail "cannot read $partition_spef for $instance: $message"
        }
    }
    say "parasitics of $partition from $partition_spef, under each instance"
} else {
    say "no parasitics for $partition: wires are not timed"
}

# Read the mode's constraints
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
say "mode $mode from $sdc, $clocks clocks"

# Worst and total negative slack of every corner
set report [open $report_file w]
puts $report "# mode corner check worst_ps total_ps"
set negative {}
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            fail "no $check path at $corner"
        }
        set total 0.0
        foreach path [find_timing_paths -corner $corner -path_delay $delay -endpoint_path_count 1 \
                          -group_path_count 1000000 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $report "$mode $corner $check [ps $worst] [ps $total]"
        set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
        puts "$verdict $mode $corner $check: worst [ps $worst] ps, total [ps $total] ps"
        if {$worst < 0} {
            lappend negative "$corner $check [ps $worst] ps"
        }
    }
}

# Worst paths across each partition boundary
puts $report "# mode corner check instance side slack_ps startpoint endpoint"
foreach instance $instances {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            foreach side {in out} pins [list $inputs $outputs] {
                set path [lindex [find_timing_paths -corner $corner -path_delay $delay -through $pins \
                                      -group_path_count 1 -sort_by_slack] 0]
                if {$path eq ""} {
                    continue
                }
                set slack [get_property $path slack]
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                puts $report "$mode $corner $check $instance $side [ps $slack] $start $end"
                if {$corner eq [lindex $corners 0] || $slack < 0} {
                    say "$corner $check across $instance ($side): [ps $slack] ps from $start to $end"
                }
            }
        }
    }
}
close $report

# Print the worst crossing paths in full
set paths_file [file rootname $report_file].paths.rpt
set corner [lindex $corners 0]
set crossing {}
foreach instance $instances {
    lappend crossing {*}[get_pins -filter "direction != inout" $instance/*]
}
report_checks -corner $corner -path_delay max -through $crossing -group_path_count $path_count \
    -fields {fanout cap slew} > $paths_file
report_checks -corner $corner -path_delay min -through $crossing -group_path_count $path_count \
    -fields {fanout cap slew} >> $paths_file
say "worst crossing paths at $corner in $paths_file"

if {[llength $negative]} {
    fail "negative slack in $mode: [join $negative {, }]"
}
puts "PASS flat timing $mode"
exit 0
