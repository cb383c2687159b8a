# Global route hook

# Size only the cells of failing paths in the top's setup repair
# The router's repair sizes every cell together once any end fails, and at
# the top one failing end after the tree swapped 1,865 cells to SLVT, which
# took the top over its SLVT share of 28%.
if {$::flow_level eq "lpm_top" && [info commands ::repair_timing_all_cells] eq ""} {
    rename ::repair_timing ::repair_timing_all_cells
    proc ::repair_timing {args} {
        if {"-setup" in $args} {
            lappend args -few_cells
        }
        return [uplevel 1 [list ::repair_timing_all_cells {*}$args]]
    }
}
