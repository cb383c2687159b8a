# Lookup clock trunk

# Find the band and the channels, north to south
# Channel k lies above partition k, from its north edge to the band or to
# the partition before it.
set band_box [lindex [[[block] findRegion band] getBoundaries] 0]
set band_bottom [$band_box yMin]
set slices [lsort -dictionary [lmap inst [instances_of $partition(master)] { $inst getName }]]
set channels {}
set channel_top $band_bottom
foreach name $slices {
    set box [[[block] findInst $name] getBBox]
    lappend channels [list [$box yMax] $channel_top]
    set channel_top [$box yMin]
}

# Take every sink off the port's net
set port [[block] findBTerm $cts(trunk_clock)]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set band_sinks {}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend band_sinks $iterm
    }
}

# Create a cell of the trunk
proc trunk_cell {master name} {
    return [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
}

# Join a trunk cell's output to its sinks on a new clock net
proc trunk_net {name driver sinks} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach sink $sinks {
        $sink connect $net
    }
    return $net
}

# Run the trunk north from the port, one buffer in each channel
# The trunk buffer in channel k drives the next one north and the tap
# buffer beside it, which drives partition k's clock pin straight below.
set fixed {}
set from_net $port_net
for {set k [expr {[llength $slices] - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $channels $k] low high
    set middle [expr {($low + $high) / 2}]
    set trunk [trunk_cell $cts(trunk_buffer) "clock_trunk_$k"]
    place_near $trunk $trunk_x $middle $low $high
    [$trunk findITerm A] connect $from_net
    set slice [[block] findInst [lindex $slices $k]]
    set clock_pin [$slice findITerm $cts(trunk_clock)]
    set pin_box [$clock_pin getBBox]
    set tap [trunk_cell $cts(tap_buffer) "clock_tap_$k"]
    place_near $tap [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $middle $low $high
    set trunk_out [trunk_net "clock_trunk_${k}_out" $trunk [list [$tap findITerm A]]]
    lappend fixed $trunk $tap $trunk_out [trunk_net "clock_tap_${k}_out" $tap [list $clock_pin]]
    set from_net $trunk_out
}

# End the trunk in the band, whose own tree grows from the band's tap
set band_tap [trunk_cell $cts(tap_buffer) "clock_tap_band"]
place_near $band_tap $trunk_x [expr {$band_bottom + [dbu 2.0]}] $band_bottom [$band_box yMax]
[$band_tap findITerm A] connect $from_net
set band_net [trunk_net "clock_band" $band_tap $band_sinks]
lappend fixed $band_tap
foreach object $fixed {
    $object setDoNotTouch 1
}
flow_log "trunk of [llength $slices] channel buffers and taps, band tap for [llength $band_sinks] sinks"

# Grow the band's tree from its tap
# The clock is defined at the tap's output until the tree stands, so that
# the tree builder balances the band's gated and free branches below it and
# leaves the trunk as it is.
set period [get_property [get_clocks $cts(trunk_clock)] period]
create_clock -name $cts(trunk_clock) -period $period [get_pins [$band_tap getName]/Y]

# Read the partition's mean register latency at the slow corner
# Its views stage writes it beside the timing view. The view's own latest
# clock tree path lay up to 100 ps off the mean of the routed slice.
proc partition_tree_latency {} {
    set file [file rootname [lindex [partition_libs slow] 0]].latency
    if {![file exists $file]} {
        error "clock_trunk: no register latency $file beside the partition's view"
    }
    set channel [open $file]
    set latency [string trim [read $channel]]
    close $channel
    if {![string is double -strict $latency]} {
        error "clock_trunk: unread register latency '$latency' in $file"
    }
    return $latency
}

# Put a chain of delay buffers ahead of a fixed tap, beside it
proc delay_ahead {cell count master} {
    set input [$cell findITerm A]
    set net [$input getNet]
    set fixed_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    $input disconnect
    set first_net $net
    lassign [$cell getLocation] x y
    set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
    for {set index 0} {$index < $count} {incr index} {
        set name "[$cell getName]_delay_[incr ::delay_count]"
        set buffer [odb::dbInst_create [block] $master $name]
        place_near $buffer $x $y [expr {$y - 20 * $row_height}] [expr {$y + 20 * $row_height}]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create [block] "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1
    }
    $input connect $net
    $cell setDoNotTouch 1
    $first_net setDoNotTouch $fixed_net
}

# Balance the taps and the band once the band's tree stands
# A partition's registers see the clock at its pin plus its own tree, which
# its view gives as the clock tree path. Every tap, and the band's tap, gets
# a chain of delay buffers ahead of it, so that all partitions' registers
# and the band's registers meet at the latest of them. The chains start
# from a guess of each buffer's delay that errs long, so that the first
# round falls short and the next one tops up by the measured delay.
proc balance_trunk {} {
    global cts partition
    set internal [partition_tree_latency]
    set master [[ord::get_db] findMaster $cts(delay_buffer)]
    set taps {}
    foreach inst [lsort -dictionary [lmap inst [instances_of $partition(master)] { $inst getName }]] {
        lappend taps [list [[block] findInst "clock_tap_[string index $inst end]"] [get_pins $inst/$cts(trunk_clock)] $inst]
    }
    unset -nocomplain ::row_spans
    set target ""
    for {set round 0} {$round < 3} {incr round} {
        set arrivals {}
        foreach tap $taps {
            lassign $tap cell pin
            dict set arrivals $cell [expr {[late_arrival $pin] + $internal}]
        }
        dict set arrivals [[block] findInst clock_tap_band] [register_mean_arrival $cts(trunk_clock)]

        # Aim every branch at the latest one of the first round, learning
        # each chain's delay a buffer from what the buffers added moved
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        }
        set added 0
        dict for {cell arrival} $arrivals {
            if {[info exists count($cell)] && $count($cell) > 0} {
                set step($cell) [expr {max(1.0, ($arrival - $before($cell)) / $count($cell))}]
            } elseif {![info exists step($cell)]} {
                set step($cell) $cts(delay_step)
            }
            set count($cell) [expr {max(0, int(($target - $arrival) / $step($cell)))}]
            set before($cell) $arrival
            if {$count($cell) > 0} {
                delay_ahead $cell $count($cell) $master
                incr added $count($cell)
            }
        }
        flow_log [format "trunk balance round %d: branches from %.1f to %.1f ps, aim %.1f ps, %d delay buffers added" \
            $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
            $target $added]
        if {!$added} {
            break
        }
        estimate_parasitics -placement
    }
}
