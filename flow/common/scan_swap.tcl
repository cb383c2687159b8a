# Scan flop swap

source flow/common/session.tcl
open_design slow
read_constraints

# Find the scan enable
set enable_port [[block] findBTerm $scan(enable_port)]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan(enable_port)"
}
set enable_net [$enable_port getNet]

# Swap every flop for its scan twin
# DFFHQN and DFFLQN have the twins SDFH and SDFL of the same drive, with the
# same QN output. No flop of the netlist may lack a twin. Supplies are joined
# again by the global connection rules.
set swapped 0
set failed {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        if {[regexp {^(DFF|DH|DL)} $name]} {
            lappend failed "[$inst getName] ($name)"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}${suffix}]
    if {$twin eq "NULL"} {
        lappend failed "[$inst getName] ($name)"
        continue
    }
    # Rebuild the flop on its twin, since the master swap needs equal pins.
    # The twin joins the flop's group, so that a fence still holds it.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $twin $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    $inst setDoNotTouch $dont_touch
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
if {[llength $failed]} {
    error "scan_swap: [llength $failed] flops have no scan twin, such as [lindex $failed 0]"
}
global_connect
check_supplies
flow_log "swapped $swapped flops for scan flops"

report_stage
save_checkpoint
