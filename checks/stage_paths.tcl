# Worst setup paths by pipeline stage

source flow/common/session.tcl
set label $::env(STAGE_LABEL)
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set tree_built [expr {[info exists ::env(STAGE_TREE_BUILT)] && $::env(STAGE_TREE_BUILT) eq "1"}]
open_design [list slow]
read_constraints $tree_built
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "stage paths: no parasitics $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    if {$tree_built} {
        set_wire_rc -clock -layer $cts(wire_layer)
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Read the constraints again, so that the port delays count from the mean
# clock arrival with these parasitics
read_sdc [lindex $::env(FLOW_SDC) 0]

# Endpoint groups, first match wins
# Each row is a group name and a regular expression on the endpoint's full
# pin name. A macro pin counts as the access stage of its level.
set slice_groups {
    {"1 input registers"            {^(index_key_s1|trie_key_s1|tag_s1|valid_s1)}}
    {"2 index compare"              {^u_index\.at_or_below_q}}
    {"3 priority select"            {^u_index\.selected_q}}
    {"4 root select"                {^(u_index\.root|trie_key_s[234]|tag_s[234]|valid_s[234])}}
    {"index commit copy"            {^u_index\.active_}}
    {"index writes"                 {^u_index\.shadow}}
    {"level %d access (SRAM pins)"  {^u_level%d\.[^/]*u_macro/}}
    {"level %d access registers"    {^u_level%d\.(access_|carried_result|branch_level\.access)}}
    {"level %d read"                {^u_level%d\.(node_|read_|branch_level\.read)}}
    {"level %d next address"        {^u_level%d\.(out_|two_banks\.bank)}}
    {"23-25 result"                 {^u_result\.}}
    {"result ports"                 {^result_}}
    {"key_ready port"               {^key_ready}}
    {"update inputs and word bus"   {^(upd_|hold_word|word_bus_|write_slot|u_copy_)}}
    {"other"                        {.}}
}
set top_groups {
    {"partition inputs (band to slice)" {^u_slice[0-3]/upd_|^u_slice[0-3]/rst_n}}
    {"partition key inputs"          {^u_slice[0-3]/key_}}
    {"partition other inputs"        {^u_slice[0-3]/}}
    {"result ports"                  {^result_}}
    {"key_ready ports"               {^key_ready}}
    {"host ports"                    {^host_}}
    {"staging SRAM pins"             {^u_staging\.[^/]*u_macro/}}
    {"staging buffer"                {^u_staging\.}}
    {"update engine"                 {^u_update_engine\.}}
    {"band registers"                {^(upd_|lookup_rst_band)}}
    {"command FIFO"                  {^u_command_fifo\.}}
    {"response FIFO"                 {^u_response_fifo\.}}
    {"host decoder"                  {^u_decoder\.}}
    {"flush control and synchronizers" {^(u_host_flush|u_lookup_flush|u_host_reset_sync|u_lookup_reset_sync)}}
    {"other"                         {.}}
}

proc expand_groups {rows} {
    set expanded {}
    foreach row $rows {
        lassign $row name pattern
        if {[string match *%d* $name]} {
            for {set level 1} {$level <= 6} {incr level} {
                lappend expanded [list [format $name $level] [format $pattern $level]]
            }
        } else {
            lappend expanded $row
        }
    }
    return $expanded
}
set groups [expand_groups [expr {$flow_level eq "lpm_slice" ? $slice_groups : $top_groups}]]

# Setup endpoints: register data pins, clock gate enables, macro
# and partition inputs, and output ports
proc endpoint_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
            continue
        }
        set is_block [$master isBlock]
        set master_name [$master getName]
        set sequential [expr {[string match *DFF* $master_name] || [string match SDF* $master_name] || [string match ICG* $master_name]}]
        if {!$is_block && !$sequential} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name [$mterm getName]
            if {!$is_block && $pin_name ni {D ENA}} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/$pin_name]
            if {$pin ne "" && ![get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] eq "output"} {
            lappend pins $port
        }
    }
    return $pins
}

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

foreach row $groups {
    lassign $row name pattern
    set worst($name) ""
    set count($name) 0
    set below_zero($name) 0
    set below_margin($name) 0
}
set unmatched 0
set untimed 0
foreach pin [endpoint_pins] {
    set pin_name [get_full_name $pin]
    set slack [pin_slack $pin]
    if {$slack eq ""} {
        incr untimed
        continue
    }
    set group ""
    foreach row $groups {
        lassign $row name pattern
        if {[regexp $pattern $pin_name]} {
            set group $name
            break
        }
    }
    if {$group eq ""} {
        incr unmatched
        continue
    }
    incr count($group)
    if {$slack < 0} {
        incr below_zero($group)
    }
    if {$slack < 20} {
        incr below_margin($group)
    }
    if {$worst($group) eq "" || $slack < [lindex $worst($group) 0]} {
        set worst($group) [list $slack $pin_name $pin]
    }
}
if {$unmatched} {
    error "stage paths: $unmatched endpoints fall in no group"
}

set report_file $level_dir/reports/stage_paths_$label.rpt
set out [open $report_file w]
set period [get_property [get_clocks lookup_clk] period]
puts $out "stage paths of $flow_level ($label), slow corner, lookup_clk period [format %.1f $period] ps"
puts $out "database $::env(FLOW_INPUT)"
puts $out "parasitics $parasitics, clock [expr {$tree_built ? {propagated} : {ideal}}]"
puts $out "untimed endpoints $untimed"
puts $out [format "%-34s %6s %6s %6s %9s  %s" group ends "<0" "<20ps" worst_ps "worst endpoint and its startpoint"]
set timed 0
foreach row $groups {
    set name [lindex $row 0]
    if {$count($name) == 0} {
        continue
    }
    incr timed $count($name)
    lassign $worst($name) slack pin_name end
    set path [find_timing_paths -to $end -path_delay max -group_path_count 1]
    set start [expr {$path eq "" ? "?" : [get_full_name [get_property [lindex $path 0] startpoint]]}]
    puts $out [format "%-34s %6d %6d %6d %9.1f  %s <- %s" $name $count($name) $below_zero($name) $below_margin($name) $slack $pin_name $start]
}
close $out
if {$timed == 0} {
    error "stage paths: no endpoint was timed"
}
flow_log "stage paths: $timed endpoints in [llength $groups] groups, $untimed untimed, written to $report_file"
