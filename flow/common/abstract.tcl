# Abstract view

source flow/common/session.tcl
open_design slow

# Write the LEF with the occupied layers blocked over the whole block
file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$flow_level.lef
flow_log "wrote $level_dir/views/$flow_level.lef"

# Cut the block's own obstructions out of the bloated ones
# The top keeps the monitor's keep-out free on M1 to M5 by obstructions in
# its database. The bloated abstract covers them too, so the chip could not
# place the monitor there. Each such box is taken out of every rectangle on
# its layer, which leaves up to four rectangles around it.
proc cut_box {rect hole} {
    lassign $rect x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
    if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
    return $pieces
}

set holes {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
if {[dict size $holes]} {
    set lef_file $level_dir/views/$flow_level.lef
    set input [open $lef_file]
    set lines [split [read $input] "\n"]
    close $input
    set output {}
    set layer ""
    set in_obs 0
    set cut 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $words -> name]} {
            set layer $name
        } elseif {$in_obs && [dict exists $holes $layer] \
                  && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x1 y1 x2 y2]} {
            set pieces [list [list $x1 $y1 $x2 $y2]]
            foreach hole [dict get $holes $layer] {
                set pieces [concat {*}[lmap piece $pieces { cut_box $piece $hole }]]
            }
            foreach piece $pieces {
                lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
            }
            incr cut
            continue
        }
        lappend output $line
    }
    if {!$cut} {
        error "abstract: no obstruction of [join [dict keys $holes]] in $lef_file to cut the block's own obstructions from"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    flow_log "cut the block's obstructions on [join [dict keys $holes]] out of $cut rectangles"
}
