# Slice floorplan

source flow/common/session.tcl
open_design slow
read_constraints

# Size the strip
set width $floorplan(width)
set height $floorplan(height)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $tech(site)
source $tech(tracks_tcl)
flow_log "die $width x $height um"

# Find the macros by their master and hierarchy
# Each macro is named by its level (u_levelN), its word half (low or high)
# and, on levels 3 to 6, its bank (bank0 or bank1).
set macro_width 0.0
set macro_height 0.0
foreach inst [instances_of fakeram_256x64] {
    set name [$inst getName]
    if {![regexp {u_level(\d)} $name -> level] || ![regexp {(low|high)} $name -> half]} {
        error "floorplan: cannot place macro $name"
    }
    set bank 0
    regexp {bank(\d)} $name -> bank
    lappend macros($level) [list $inst $half $bank]
    set macro_width [microns [[$inst getMaster] getWidth]]
    set macro_height [microns [[$inst getMaster] getHeight]]
}
set levels [lsort -integer [array names macros]]
if {$levels ne {1 2 3 4 5 6}} {
    error "floorplan: macros found on levels {$levels}, expected 1 to 6"
}

# Measure the logic of each region
set regions [concat index $levels result]
foreach region $regions {
    set logic($region) 0.0
}
set logic(other) 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set region other
    if {[string match $floorplan(index_pattern) $name]} {
        set region index
    } elseif {[string match $floorplan(result_pattern) $name]} {
        set region result
    } else {
        foreach level $levels {
            if {[string match [format $floorplan(level_pattern) $level] $name]
                || [string match [format $floorplan(copy_pattern) $level] $name]} {
                set region $level
            }
        }
    }
    set logic($region) [expr {$logic($region) + $area}]
}
foreach region [concat $regions other] {
    flow_log "logic of $region: [format %.0f $logic($region)] um2"
}

# Pin channel of a level
proc channel_width {level} {
    if {[info exists ::floorplan(channel,$level)]} {
        return $::floorplan(channel,$level)
    }
    return $::floorplan(channel)
}

# Share the width out by area
# Each region gets a span whose free area is in proportion to its logic, and
# the logic outside the named regions is spread over all of them. A level's
# span holds at least its macro row and two halos.
set macro_area 0.0
foreach level $levels {
    set pairs [expr {[llength $macros($level)] / 2}]
    set row_width($level) [expr {2 * $pairs * $macro_width + $pairs * [channel_width $level]}]
    set macro_area [expr {$macro_area + [llength $macros($level)] * $macro_width * $macro_height}]
}
set named_logic 0.0
foreach region $regions {
    set named_logic [expr {$named_logic + $logic($region)}]
}
set free_area [expr {$width * $height - $macro_area}]
foreach region $regions {
    set span($region) [expr {$free_area * $logic($region) / $named_logic / $height}]
}
foreach level $levels {
    set level_macro_area [expr {[llength $macros($level)] * $macro_width * $macro_height}]
    set span($level) [expr {$span($level) + $level_macro_area / $height}]
}
set least_gap $floorplan(level_gap)
set short 0.0
set spare 0.0
foreach region $regions {
    set least($region) 0.0
    if {[info exists row_width($region)]} {
        set least($region) [expr {$row_width($region) + $least_gap}]
    }
    if {$span($region) < $least($region)} {
        set short [expr {$short + $least($region) - $span($region)}]
        set span($region) $least($region)
    } else {
        set spare [expr {$spare + $span($region) - $least($region)}]
    }
}
foreach region $regions {
    if {$span($region) > $least($region)} {
        set span($region) [expr {$span($region) - $short * ($span($region) - $least($region)) / $spare}]
    }
}

# Place the macro rows
# A pair stands as an MY macro west of an R0 macro, so that the pins of both,
# on the macro's left edge in R0, face the channel between them. Levels 1 and
# 2 pair the high and low halves. Levels 3 to 6 pair the two banks of each
# half. The high word stands west of the low word, so that the low word,
# which holds the next address, is nearest the next level.
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
set macro_y [expr {$height - $macro_height}]
set x 0.0
set channels {}
foreach region $regions {
    set start($region) $x
    if {[info exists row_width($region)]} {
        set pair_x [snap [expr {$x + ($span($region) - $row_width($region)) / 2}] $floorplan(macro_grid)]
        set row_west($region) $pair_x
        set order {}
        foreach half {high low} {
            foreach entry [lsort -index 2 $macros($region)] {
                if {[lindex $entry 1] eq $half} {
                    lappend order [lindex $entry 0]
                }
            }
        }
        foreach {west east} $order {
            set east_x [snap [expr {$pair_x + $macro_width + [channel_width $region]}] $floorplan(macro_grid)]
            place_macro -macro_name [$west getName] -location [list $pair_x $macro_y] -orientation MY
            place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0
            $west setPlacementStatus FIRM
            $east setPlacementStatus FIRM
            lappend channels [list [expr {$pair_x + $macro_width}] $east_x]
            flow_log "level $region: [$west getName] MY at [format %.3f $pair_x], [$east getName] R0 at [format %.3f $east_x]"
            set pair_x [expr {$east_x + $macro_width}]
        }
        set row_east($region) $pair_x
    }
    set x [expr {$x + $span($region)}]
    set end($region) $x
    flow_log "region $region from [format %.1f $start($region)] to [format %.1f $end($region)] um"
}

# Keep the pin channels sparse
# A channel carries the routes of both macros' pins and holds the level's
# node registers and next-address logic beside them. Held to a density
# limit, it keeps room for the pin routes while the level's logic stays off
# the wires that run under the macros.
foreach channel $channels {
    lassign $channel channel_west channel_east
    create_blockage -region [list $channel_west $macro_y $channel_east $height] \
        -max_density $floorplan(channel_density)
}
flow_log "pin channels held to $floorplan(channel_density)% density"

# Keep the word bus launch west of the first macro row
# Its registers read the whole holding register through a 4:1 mux, and the
# placer put them in level 1's pin channel, whose mouth then carried the
# holding register twice, for the macros and for the mux, and overflowed.
# An inclusive fence at the east end of the index keeps them beside the
# holding register, so that only the 47 bus wires run east.
set launch_east [expr {$row_west(1) - $floorplan(macro_halo)}]
set launch [odb::dbRegion_create [block] word_bus_launch]
$launch setRegionType INCLUSIVE
odb::dbBox_create $launch {*}[lmap value [list [expr {$launch_east - $floorplan(launch_width)}] 0 $launch_east $height] { dbu $value }]
set launch_group [odb::dbGroup_create $launch word_bus_launch]
set fenced 0
foreach inst [[block] getInsts] {
    if {[string match $floorplan(launch_pattern) [$inst getName]]} {
        $launch_group addInst $inst
        incr fenced
    }
}
flow_log "fenced $fenced word bus launch cells into the $floorplan(launch_width) um west of level 1"

# Keep the rows under the macro rows sparse
# Every wire along the strip passes under the macros on M2 and M4, and the
# placer would otherwise pack the first levels' logic into those rows.
foreach level $levels {
    create_blockage -region [list $row_west($level) 0 $row_east($level) $macro_y] \
        -max_density $floorplan(under_macro_density)
}
flow_log "rows under the macros held to $floorplan(under_macro_density)% density"

# Place the pins
# Key ports on the west edge, results on the east edge. Updates, reset and
# scan enter on the north edge above the index, and the clock at the channel
# nearest the middle of the north edge. North pins stay off the M5 straps.
set key_pins {}
set result_pins {}
set north_pins {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match key_* $name]} {
        lappend key_pins $name
    } elseif {[string match result_* $name]} {
        lappend result_pins $name
    } elseif {$name ne "lookup_clk"} {
        lappend north_pins $name
    }
}
set_io_pin_constraint -pin_names $key_pins -region left:*
set_io_pin_constraint -pin_names $result_pins -region right:*
set north_room [expr {1.0 + 2.0 * [llength $north_pins] * $floorplan(north_pin_tracks) * 0.048 \
    * $pdn(strap_pitch) / ($pdn(strap_pitch) - 0.6)}]
set north_end [expr {min(max($end(index), $north_room), $width / 2)}]
set_io_pin_constraint -pin_names $north_pins -region top:1.0-$north_end

set middle [expr {$width / 2}]
set clock_x ""
foreach channel $channels {
    set center [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    if {$clock_x eq "" || abs($center - $middle) < abs($clock_x - $middle)} {
        set clock_x $center
    }
}
set excludes {}
for {set strap $pdn(strap_offset)} {$strap < $width} {set strap [expr {$strap + $pdn(strap_pitch)}]} {
    set strap_end [expr {$strap + 2 * $pdn(strap_width) + $pdn(strap_spacing)}]
    lappend excludes -exclude top:[format %.3f [expr {$strap - 0.1}]]-[format %.3f [expr {$strap_end + 0.1}]]
}
set clock_x [snap [expr {$clock_x - 0.012}] 0.048]
set clock_x [expr {$clock_x + 0.012}]
# The clock pin has the layer's least width like the others. At twice that
# width the router's wire onto it broke M5's width table.
place_pin -pin_name lookup_clk -layer $floorplan(north_layer) -location [list $clock_x $height] \
    -pin_size [list 0.024 $floorplan(north_pin_length)] -force_to_die_boundary
set_pin_length -ver_length $floorplan(north_pin_length)
place_pins -hor_layers $floorplan(side_layer) -ver_layers $floorplan(north_layer) \
    -min_distance $floorplan(north_pin_tracks) -min_distance_in_tracks {*}$excludes
flow_log "lookup_clk at x = $clock_x um"

# Cut the rows at the macros
# Row pieces narrower than a pin channel's are dropped, such as those in the
# gaps between two levels' macro rows and east of the last one, because
# every wire of a cell there would have to leave by the gap's own vertical
# tracks.
cut_rows -endcap_master $tech(tap_cell) -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) \
    -row_min_width $floorplan(row_min_width)

# Insert taps
# The stock command leaves rows under 14 um beside a macro without taps, so
# every row segment that still has none gets one at its middle.
tapcell -distance $floorplan(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
set tap_master [[ord::get_db] findMaster $tech(tap_cell)]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set tapped {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getOrigin] tap_x tap_y
        dict lappend tapped $tap_y $tap_x
    }
}
set added 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set covered 0
    if {[dict exists $tapped $row_y]} {
        foreach tap_x [dict get $tapped $row_y] {
            if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        continue
    }
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set tap_x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create [block] $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x $row_y
    $tap setPlacementStatus LOCKED
    incr added
}
flow_log "added $added taps in short rows"

place_macro_gates $floorplan(macro_gate_cell)

report_stage
save_checkpoint
