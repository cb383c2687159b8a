# Spare cells

# Add a group of spare cells at each site of the sites file
# Every input of a group is tied low by the group's own tie cell, and no
# output is connected, so that a later change reaches both in the metal
# layers. The gates, the tie cell and the tie net are dont_touch, which the
# repair steps and the threshold swap respect. The registers are left free,
# since the tree builder stops on a dont_touch register, and their clock pin
# on the tie net keeps them off the tree. They join no scan chain.
# A site marked gates takes the gates alone, spares(gate_cells). A group
# whose site lies in the register region, spares(register_region), joins
# that region's group, since the legalizer keeps every other cell out of a
# region. Other regions, such as the slice's word bus fence, keep their
# own cells alone.
proc spare_masters {cells} {
    set masters {}
    foreach {name count} $cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master
        }
    }
    return $masters
}
proc spare_region_group {x y} {
    if {![info exists ::spares(register_region)]} {
        return ""
    }
    foreach region [[block] getRegions] {
        if {[$region getName] ne $::spares(register_region)} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set groups [$region getGroups]
                if {[llength $groups] != 1} {
                    error "spares: region [$region getName] has [llength $groups] groups"
                }
                return [lindex $groups 0]
            }
        }
    }
    return ""
}
proc insert_spares {sites_file} {
    set channel [open $sites_file]
    set sites {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s*(gates)?\s*$} $line -> x y kind]} {
            lappend sites $x $y [expr {$kind eq "" ? "whole" : $kind}]
        } else {
            error "spares: cannot read '$line' in $sites_file"
        }
    }
    close $channel
    if {![llength $sites]} {
        error "spares: no sites in $sites_file"
    }

    set tie_master [[ord::get_db] findMaster $::spares(tie_cell)]
    if {$tie_master eq "NULL"} {
        error "spares: no master $::spares(tie_cell)"
    }
    if {[info exists ::spares(register_region)]
        && [lsearch -exact [lmap region [[block] getRegions] { $region getName }] $::spares(register_region)] < 0} {
        error "spares: no region $::spares(register_region)"
    }
    set kinds [dict create whole [spare_masters $::spares(cells)]]
    if {[info exists ::spares(gate_cells)]} {
        dict set kinds gates [spare_masters $::spares(gate_cells)]
    }

    set row_height [dbu 0.27]
    set group 0
    set cells 0
    set joined 0
    foreach {x y kind} $sites {
        if {![dict exists $kinds $kind]} {
            error "spares: a site of $sites_file is marked $kind, and spares(gate_cells) is not set"
        }
        set masters [dict get $kinds $kind]
        set tie [odb::dbInst_create [block] $tie_master spare_${group}_tie]
        set net [odb::dbNet_create [block] spare_${group}_low]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        set group_cells [list $tie]
        set index 0
        foreach master $masters {
            set inst [odb::dbInst_create [block] $master spare_${group}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net
                }
            }
            lappend group_cells $inst
            incr index
        }

        # Join the group of the region that holds the site
        set region_group [spare_region_group [dbu $x] [dbu $y]]
        if {$region_group ne ""} {
            foreach inst $group_cells {
                $region_group addInst $inst
            }
            incr joined
        }

        # Lay the group out in two rows from its site
        # The legalizer then finds free sites nearby.
        set x0 [dbu $x]
        set y0 [dbu $y]
        set offsets {0 0}
        set line 0
        foreach inst $group_cells {
            set offset [lindex $offsets $line]
            $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $line * $row_height}]
            $inst setPlacementStatus PLACED
            lset offsets $line [expr {$offset + [[$inst getMaster] getWidth]}]
            set line [expr {1 - $line}]
            if {![regexp {^S?DF} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $net setDoNotTouch 1
        incr cells [llength $group_cells]
        incr group
    }
    global_connect
    flow_log "added $group spare groups, $cells cells with their tie cells"
    if {[info exists ::spares(register_region)]} {
        flow_log "$joined spare groups joined the group of region $::spares(register_region)"
    }
}
