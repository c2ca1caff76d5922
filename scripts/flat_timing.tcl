# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
flat_line "corner" [flat_setting FLAT_CORNER]
flat_line "constraints" [flat_setting FLAT_SDC]
foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    flat_line "$name worst slack" [format %.1f $worst] ps
    flat_line "$name total negative slack" [format %.1f $total] ps
    if {$worst < 0} {
        flat_miss "$name slack [format %.1f $worst] ps"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Each top lists the endpoints it leaves unconstrained, with the reason, in
# TOP_unconstrained.tcl beside its constraints.  Any other unconstrained
# endpoint is a miss.
set expected_unconstrained [dict create]
set expected_notes {}
proc expect_unconstrained {objects reason} {
    if {![llength $objects]} {
        lappend ::expected_notes "nothing matches the entry \"$reason\""
    }
    foreach object $objects {
        dict set ::expected_unconstrained [get_full_name $object] $reason
    }
}
set expected_list [file join [file dirname [flat_setting FLAT_SDC]] "[flat_setting FLAT_TOP]_unconstrained.tcl"]
source [flat_file $expected_list]

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set lines [split [string trim $unconstrained] "\n"]
set names {}
if {[llength $lines]} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} [lindex $lines 0] -> count]
        || [llength $lines] != $count + 1} {
        error "flat: cannot read the unconstrained endpoints: [lindex $lines 0]"
    }
    set names [lmap line [lrange $lines 1 end] { string trim $line }]
}

flat_line "unconstrained endpoints" [llength $names]
foreach name $names {
    if {[dict exists $expected_unconstrained $name]} {
        puts $flat_report [format "  %-40s %s" $name [dict get $expected_unconstrained $name]]
    }
}
foreach name $names {
    if {![dict exists $expected_unconstrained $name]} {
        flat_miss "unconstrained endpoint $name is not on $expected_list"
    }
}
dict for {name reason} $expected_unconstrained {
    if {$name ni $names} {
        lappend expected_notes "$name is on the list but constrained"
    }
}
foreach note $expected_notes { puts $flat_report "note: $note" }

# ----------------------------------------------------------------------------
# Named registers
# ----------------------------------------------------------------------------
# Registers that a release names (FLAT_REGISTERS, regular expressions of
# instance names at the top): the worst slack of this session's corner into
# their data pin and from their clock pin.  A pattern that matches no
# register is a miss.
set register_patterns [expr {[info exists ::env(FLAT_REGISTERS)] ? $::env(FLAT_REGISTERS) : ""}]
proc named_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return none }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set side [expr {[string match *fast* [flat_setting FLAT_CORNER]] ? "min" : "max"}]
foreach pattern $register_patterns {
    set found 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![regexp $pattern [string map {\\ ""} $name]]} continue
        set data [get_pins -quiet [get_full_name $cell]/D]
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $data] || ![llength $clock]} continue
        incr found
        flat_line "register $name" "[named_slack -to $data -path_delay $side] / [named_slack -from $clock -path_delay $side]" \
            "ps $side into D / from CLK"
    }
    if {!$found} { flat_miss "no register matches $pattern" }
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
# Worst setup and hold of the paths into the partitions' inputs and out of
# their outputs, the clock pin apart.  A direction without a path is a miss.
set block_pins [dict create input {} output {}]
foreach instance $flat_instances {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        if {[get_property $pin name] eq [flat_setting FLAT_CLOCK] || ![dict exists $block_pins $direction]} continue
        dict lappend block_pins $direction $pin
    }
}
foreach {direction label} {input into output "out of"} {
    foreach {delay name} {max setup min hold} {
        set pins [dict get $block_pins $direction]
        set paths [expr {[llength $pins] ? [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] : {}}]
        if {![llength $paths]} {
            flat_miss "no $name path $label the partitions"
            continue
        }
        flat_line "boundary $name, $label partitions" [format %.1f [get_property [lindex $paths 0] slack]] ps
    }
}

puts $flat_report "flat_timing: [expr {$flat_misses ? "FAIL" : "PASS"}]"
close $flat_report

# Worst paths beside the figures, ten a group.  The time unit is set, since
# the path excerpt reads these reports in ps.
set paths [file rootname [flat_setting FLAT_REPORT]]_paths.rpt
set_cmd_units -time ps
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $paths
if {$flat_misses} { exit 1 }
