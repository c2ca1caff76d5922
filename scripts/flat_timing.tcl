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

# Unconstrained endpoints are listed for a look; each level's own checks
# judge them.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] && $count > 0} {
    set names [lmap line [lrange [split [string trim $unconstrained] "\n"] 1 end] { string trim $line }]
    flat_line "unconstrained endpoints" $count "([join [lrange $names 0 5] {, }][expr {$count > 6 ? ", ..." : ""}])"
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
