# Synthesis script

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting THREADS]

# Read the slow corner, standard cells first and memories last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef [setting SYNTH_LEFS]

# Keep every register of the source under its own name and polarity, so that
# replicated key registers and synchronizer flops survive and the netlist can
# be paired with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options {}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_RTL]
link_design

# Read the functional constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Synthesize
synthesize -stages [setting SYNTH_STAGES]
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks > $reports/checks.rpt

# Measure the cell mix
set cells 0
set macros 0
set slvt 0
set flops 0
set clock_gates 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr cells
    if {[string is double -strict $cell_area]} {
        set area [expr {$area + $cell_area}]
    }
    if {[get_property $cell is_macro] || [string match fakeram* $master] || $master in $blackboxes} {
        incr macros
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
}
set standard [expr {$cells - $macros}]
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
set summary [open $reports/summary.txt w]
puts $summary "top $top"
puts $summary "cells $cells"
puts $summary "standard_cells $standard"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share_pct [format %.2f $share]"
close $summary
puts "synth: $top has $cells cells ($macros macros, $flops flops, $clock_gates clock gates), area [format %.1f $area] um2, SLVT [format %.1f $share]% of standard cells"

write_netlist $netlist
