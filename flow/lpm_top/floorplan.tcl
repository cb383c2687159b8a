# Top floorplan

source flow/common/session.tcl
open_design slow
read_constraints

# Round up or down to a grid
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Find the partitions, north to south
set slices [lsort -dictionary [lmap inst [instances_of $partition(master)] { $inst getName }]]
if {[llength $slices] != 4} {
    error "floorplan: expected four $partition(master) instances, found {$slices}"
}
set slice_master [[ord::get_db] findMaster $partition(master)]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Size the die from the partition outline
set site_master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $tech(site)]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set stack_height [expr {4 * $slice_height + 4 * $floorplan(channel) + $floorplan(south_margin)}]
set die_height [snap_up [expr {($slice_width + 2 * $floorplan(side_margin)) / $floorplan(aspect)}] $row_height]
if {$die_height < $stack_height + $floorplan(band_height)} {
    # The strips are too tall for a 2:1 die of their width, so the side margins grow.
    set die_height [snap_up [expr {$stack_height + $floorplan(band_height)}] $row_height]
}
# Twice a whole number of rows is a whole number of sites, so the die is 2:1 exactly.
set die_width [snap_up [expr {$floorplan(aspect) * $die_height}] $site_width]
# The strips stand against the east margin, so that the result paths keep
# their short hop to the east pins. The width that the 2:1 outline adds lies
# west of them, where the key inputs have time to spare.
set west_margin [snap_down [expr {$die_width - $floorplan(side_margin) - $slice_width}] $floorplan(partition_grid_x)]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $tech(site)
source $tech(tracks_tcl)
flow_log [format "die %.3f x %.3f um, aspect %.4f, partition %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height]
flow_log [format "west margin %.3f um, east margin %.3f um" $west_margin \
    [expr {$die_width - $west_margin - $slice_width}]]

# Stack the partitions from the south margin up
# Each origin is rounded up to the partition grid, which widens the channels
# by a few nanometres.
set y [snap_up $floorplan(south_margin) $floorplan(partition_grid_y)]
foreach name [lreverse $slices] {
    place_macro -macro_name $name -location [list $west_margin $y] -orientation R0 -exact
    [[block] findInst $name] setPlacementStatus FIRM
    flow_log [format "%s R0 at (%.3f, %.3f)" $name $west_margin $y]
    set strip_top [expr {$y + $slice_height}]
    set y [snap_up [expr {$strip_top + $floorplan(channel)}] $floorplan(partition_grid_y)]
}
set band_bottom [expr {$strip_top + $floorplan(channel)}]
set band_height [expr {$die_height - $band_bottom}]
flow_log [format "north band %.3f um from y = %.3f um" $band_height $band_bottom]

# Mark the keep-out
set keepout_x1 [expr {$die_width / 2 + $floorplan(keepout_east_offset) - $floorplan(keepout_size) / 2}]
set keepout_y2 [expr {$die_height - $floorplan(keepout_inset)}]
set keepout [list $keepout_x1 [expr {$keepout_y2 - $floorplan(keepout_size)}] \
    [expr {$keepout_x1 + $floorplan(keepout_size)}] $keepout_y2]
create_blockage -region $keepout
foreach layer $floorplan(keepout_layers) {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout { dbu $value }]
}
flow_log [format "keep-out (%.3f, %.3f) to (%.3f, %.3f) um on %s" {*}$keepout $floorplan(keepout_layers)]

# Check that the strips stay clear of the keep-out
foreach name $slices {
    set top [microns [[[[block] findInst $name] getBBox] yMax]]
    if {$top > [lindex $keepout 1]} {
        error "floorplan: $name reaches y = $top um, into the keep-out"
    }
}
flow_log [format "keep-out stands %.3f um above the band's south edge" [expr {[lindex $keepout 1] - $band_bottom}]]

# Fence the top's own logic into the band
# Every register of the top stands in the band, because the channels are
# plain. The placer would otherwise pull the update and reset registers
# towards the partition pins that they drive. Buffers added later join no
# group, so repeaters and port buffers stay free to use the channels.
set band [odb::dbRegion_create [block] band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band {*}[lmap value [list 0 $band_bottom $die_width $die_height] { dbu $value }]
set band_group [odb::dbGroup_create $band band]
set fenced 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $band_group addInst $inst
        incr fenced
    }
}
flow_log "fenced $fenced cells into the band"

# Place the staging macros as two facing pairs at the west end of the band
# Each pair stands as an MY macro west of an R0 macro, so that the pins of
# both face the channel between them. The pairs stand back to back, flush
# with the north edge, above the partitions' update pins.
set staging [lsort -dictionary [lmap inst [instances_of fakeram_256x64] { $inst getName }]]
if {[llength $staging] != 4} {
    error "floorplan: expected four staging macros, found {$staging}"
}
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_y [expr {$die_height - [microns [$ram_master getHeight]]}]
set x $west_margin
foreach {west east} $staging {
    place_macro -macro_name $west -location [list $x $ram_y] -orientation MY
    set x [expr {$x + $ram_width + $floorplan(staging_channel)}]
    place_macro -macro_name $east -location [list $x $ram_y] -orientation R0
    set x [expr {$x + $ram_width}]
}
foreach name $staging {
    set inst [[block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    flow_log [format "%s %s at (%.3f, %.3f)" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set staging_east $x

# Take the rows out of the keep-out
# The tap step cuts rows around instances only, not around blockages.
set margin $floorplan(keepout_row_margin)
lassign [lmap value $keepout offset [list -$margin -$margin $margin $margin] { dbu [expr {$value + $offset}] }] \
    cut_x1 cut_y1 cut_x2 cut_y2
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
        continue
    }
    set row_site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x_end [$box xMax]
    set west_sites [expr {max(0, ($cut_x1 - $x0) / $step)}]
    set east_start [expr {$x0 + (($cut_x2 - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ($x_end - $east_start) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create [block] ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create [block] ${name}_east $row_site $east_start $y0 $orient HORIZONTAL $east_sites $step
    }
}

# Insert taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

place_macro_gates $floorplan(macro_gate_cell)

# Place each key and result pin level with the partition pin it feeds
set level_pins 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match key_* $name] && ![string match result_* $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $slice_master} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: $name reaches no partition pin"
    }
    set box [$target getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {[string match key_* $name] ? 0 : $die_width}]
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x $y] -force_to_die_boundary
    incr level_pins
}
flow_log "placed $level_pins key and result pins level with their partition pins"

# Place the host stream between the staging macros and the keep-out
set host_x1 [expr {$staging_east + $floorplan(pin_gap)}]
set host_x2 [expr {[lindex $keepout 0] - $floorplan(pin_gap)}]
set_io_pin_constraint -pin_names [get_ports host_*] -region top:$host_x1-$host_x2

# Place the lookup clock at the middle of the south edge, under the trunk
set middle [expr {$die_width / 2}]
place_pin -pin_name lookup_clk -layer $floorplan(clock_layer) -location [list $middle 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports lookup_rst_n] \
    -region bottom:[expr {$middle - $floorplan(pin_gap)}]-[expr {$middle + $floorplan(pin_gap)}]

# Place the scan ports on the south edge under the southern partition's
# scan inputs, which start the lookup chains
set last_slice [[block] findInst [lindex $slices end]]
set scan_x {}
foreach iterm [$last_slice getITerms] {
    if {[string match $scan(in_port)* [[$iterm getMTerm] getName]]} {
        lappend scan_x [microns [lindex [box_center [$iterm getBBox]] 0]]
    }
}
set scan_middle [expr {([tcl::mathfunc::min {*}$scan_x] + [tcl::mathfunc::max {*}$scan_x]) / 2}]
set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region bottom:[expr {$scan_middle - $floorplan(scan_span) / 2}]-[expr {$scan_middle + $floorplan(scan_span) / 2}]
flow_log [format "scan ports around x = %.1f um" $scan_middle]
# Keep the north and south pins off the M5 straps
# The grid puts a strap every half pitch, VDD and VSS in turn, across the
# band, the channels and the south margin, and a pin beside one breaks the
# spacing rule.
set excludes {}
set strap_step [expr {$pdn(strap_pitch) / 2}]
for {set strap $strap_step} {$strap < $die_width} {set strap [expr {$strap + $strap_step}]} {
    set low [format %.3f [expr {$strap - $pdn(strap_width) / 2 - 0.1}]]
    set high [format %.3f [expr {$strap + $pdn(strap_width) / 2 + 0.1}]]
    lappend excludes -exclude bottom:$low-$high -exclude top:$low-$high
}
place_pins -hor_layers $floorplan(west_layer) -ver_layers $floorplan(north_layer) \
    -corner_avoidance $floorplan(pin_gap) -min_distance 2 -min_distance_in_tracks {*}$excludes

# Find the channels, north to south
# Channel k lies above partition k, from its north edge to the band or to
# the partition before it.
set channels {}
set channel_top $band_bottom
foreach name $slices {
    set box [[[block] findInst $name] getBBox]
    lappend channels [list [$box yMax] [dbu $channel_top]]
    set channel_top [microns [$box yMin]]
}

# Place a repeater in a channel near the given x
proc place_in_channel {inst x channel} {
    lassign $channel bottom top
    place_near $inst $x [expr {($bottom + $top) / 2}] $bottom $top
}

# Repeat the band's partition inputs down the channels
# Each update and reset bit leaves the band on one net to a repeater in
# channel 0. The repeater in channel k drives the pin of partition k and the
# repeater in channel k + 1, straight above the pins, which are at the same
# place on every partition. The repeaters and the nets between them are
# fixed, so that the hop to u_slice3 stays one cycle.
set buffer_master [[ord::get_db] findMaster $floorplan(channel_buffer)]
set first_slice [[block] findInst [lindex $slices 0]]
set fixed {}
set repeated 0
foreach pattern $floorplan(channel_inputs) {
    foreach iterm [$first_slice getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        lassign [box_center [$iterm getBBox]] pin_x
        set from_net $net
        for {set k 0} {$k < [llength $slices]} {incr k} {
            set target [[[block] findInst [lindex $slices $k]] findITerm $pin]
            if {[$target getNet] ne $net} {
                error "floorplan: [lindex $slices $k]/$pin is not on the net of [lindex $slices 0]/$pin"
            }
            set buffer [odb::dbInst_create [block] $buffer_master "channel_${k}_[regsub -all {[^A-Za-z0-9]} $pin _]"]
            place_in_channel $buffer $pin_x [lindex $channels $k]
            set to_net [odb::dbNet_create [block] "[$buffer getName]_out"]
            [$buffer findITerm A] connect $from_net
            [$buffer findITerm Y] connect $to_net
            $target disconnect
            $target connect $to_net
            lappend fixed $buffer $to_net
            set from_net $to_net
            incr repeated
        }
    }
}
flow_log "placed $repeated repeaters for the partition inputs in the channels"

# Repeat the south inputs up the channels to the band
# The port drives a repeater in the channel above the southern partition,
# and each repeater the next one north, up to channel 0, whose output net
# reaches the band's logic. Every net but the last is fixed.
set climbed 0
foreach pattern $floorplan(south_inputs) {
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set port_net [$bterm getNet]
        lassign [box_center [[lindex [$bterm getBPins] 0] getBBox]] port_x
        set sinks [$port_net getITerms]
        set from_net $port_net
        for {set k [expr {[llength $slices] - 1}]} {$k >= 0} {incr k -1} {
            set buffer [odb::dbInst_create [block] $buffer_master \
                "channel_${k}_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"]
            place_in_channel $buffer $port_x [lindex $channels $k]
            set to_net [odb::dbNet_create [block] "[$buffer getName]_out"]
            [$buffer findITerm A] connect $from_net
            [$buffer findITerm Y] connect $to_net
            lappend fixed $buffer $from_net
            set from_net $to_net
            incr climbed
        }
        foreach sink $sinks {
            $sink disconnect
            $sink connect $from_net
        }
    }
}
flow_log "placed $climbed repeaters for the south inputs in the channels"

# Repeat the band's south outputs down the channels to their ports
# The band's driver moves to a new net into a repeater in channel 0, and
# the repeater in the channel above the southern partition drives the port.
set descended 0
foreach pattern $floorplan(south_outputs) {
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set port_net [$bterm getNet]
        lassign [box_center [[lindex [$bterm getBPins] 0] getBBox]] port_x
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "floorplan: [$bterm getName] has no driver"
        }
        set suffix [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        set from_net [odb::dbNet_create [block] "band_$suffix"]
        $driver disconnect
        $driver connect $from_net
        for {set k 0} {$k < [llength $slices]} {incr k} {
            set buffer [odb::dbInst_create [block] $buffer_master "channel_${k}_$suffix"]
            place_in_channel $buffer $port_x [lindex $channels $k]
            set to_net [expr {$k == [llength $slices] - 1 ? $port_net : [odb::dbNet_create [block] "[$buffer getName]_out"]}]
            [$buffer findITerm A] connect $from_net
            [$buffer findITerm Y] connect $to_net
            lappend fixed $buffer $to_net
            set from_net $to_net
            incr descended
        }
    }
}
flow_log "placed $descended repeaters for the south outputs in the channels"

# Fix the repeaters and the nets between them
foreach object $fixed {
    $object setDoNotTouch 1
}

report_stage
save_checkpoint
