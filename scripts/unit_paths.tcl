# ============================================================================
# unit_paths.tcl : worst setup slack by register group of a stage
# ============================================================================

set here [file dirname [info script]]
source $here/../flow/$::env(FLOW_TOP)/config.tcl
source $here/../flow/ulc_row/padding.tcl
source $here/../flow/ulc_row/session.tcl

set stage  $::env(UNIT_STAGE)
set report [open $::env(UNIT_REPORT) w]
open_stage $::env(FLOW_INPUT) [expr {$stage ni {floorplan place}}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$stage in {floorplan place cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
}

# ----------------------------------------------------------------------------
# Endpoints by group
# ----------------------------------------------------------------------------
# A group is an endpoint's register or port name with its lane, set and bit
# indices taken out, so that the five lanes' accumulators form one group.
proc group_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

set limit  [expr {[info exists ::env(UNIT_SLACK_MAX)] ? $::env(UNIT_SLACK_MAX) : 150}]
set paths  [find_timing_paths -path_delay max -scene slow -group_path_count 200000 \
                -endpoint_path_count 1 -slack_max $limit]
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set group [group_name [get_property $path endpoint]]
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
        set start [group_name [get_property $path startpoint]]
        set count [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 2] : 0}]
        dict set groups $group [list $slack $start $count]
    }
    dict set groups $group [lreplace [dict get $groups $group] 2 2 [expr {[lindex [dict get $groups $group] 2] + 1}]]
}

puts $report "stage $stage, setup at the slow corner, endpoints with slack below $limit ps"
puts $report [format "%-10s %-9s %-48s %s" "worst ps" endpoints "endpoint group" "worst path from"]
foreach entry [lsort -real -index 1 [lmap {group value} $groups { list $group [lindex $value 0] {*}[lrange $value 1 end] }]] {
    lassign $entry group slack start count
    puts $report [format "%-10.1f %-9d %-48s %s" $slack $count $group $start]
}
if {![llength $paths]} { puts $report "no endpoint below $limit ps" }
close $report
