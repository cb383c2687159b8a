# Picture of the ECO's cells in the band

# The script runs in the GUI, which highlights, so a failure must end it
# with an error status rather than leave the GUI open.
if {[catch {
    source flow/common/session.tcl

    # Read the views and the layout
    read_physical
    read_def $::env(FLOW_DEF)
    flow_log "picture of $::env(FLOW_DEF)"

    # Highlight the cells that the ECO added
    set channel [open $::env(ECO_ADDED)]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            lappend names [lindex [split [string trim $line] " "] 0]
        }
    }
    close $channel
    if {![llength $names]} {
        error "picture: no added cells in $::env(ECO_ADDED)"
    }
    # The selection takes a glob, so each bracket, backslash or star of a
    # name is matched by any one character
    set x_min ""
    set selected 0
    foreach name $names {
        # The DEF reader may keep a name's escapes or drop them
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[block] findInst [string map [list "\\\[" "\[" "\\\]" "\]"] $name]]
        }
        if {$inst eq "NULL"} {
            error "picture: no cell $name in the layout"
        }
        incr selected [select -type Inst -name [regsub -all {[][\\*?]} [$inst getName] ?] -highlight 0]
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        } else {
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
    }
    if {$selected < [llength $names]} {
        error "picture: $selected of [llength $names] added cells selected"
    }
    flow_log "$selected added cells highlighted"

    # Draw the band around them, cells only, so that the highlights show
    set margin [dbu 20.0]
    set area [list [microns [expr {$x_min - $margin}]] [microns [expr {$y_min - $margin}]] \
        [microns [expr {$x_max + $margin}]] [microns [expr {$y_max + $margin}]]]
    save_image -area $area -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
    if {![file exists $::env(FLOW_IMAGE)]} {
        error "picture: no image written"
    }
    flow_log "wrote $::env(FLOW_IMAGE), area $area um"
} message]} {
    puts "picture: $message"
    exit 1
}
exit 0
