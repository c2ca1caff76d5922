# ============================================================================
# eco.tcl : timing repair on the routed row partition
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/config_route.tcl
source $here/padding.tcl
source $here/session.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing

set report [open $out/eco.rpt w]
hold_clock_trunks $report clk $clock_layers
report_slack $report "routed"

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# The round runs only where extracted timing misses setup at either corner,
# or hold by less than the ECO's hold margin, or a net breaks a slew or load
# limit with the test ports free.
set misses 0
foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0} { incr misses }
    if {[sta::worst_slack -min -scene $corner] < $eco_hold_margin} { incr misses }
}
with_output_to_variable limits {
    with_test_ports_free { report_check_types -max_slew -max_capacitance -violators }
}
set limit_misses [regexp -all -line {\(VIOLATED\)$} $limits]
report_line $report "routed, limit violations" $limit_misses
if {$limit_misses} { incr misses }

# Pins and places of every signal net, to find the nets that the round touches
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
set touched {}
if {$misses} {
    remove_fillers
    set before [net_shapes]
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    global_route -start_incremental

    with_test_ports_free { repair_design }
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin

    # Cells that the repair left as they were are locked while the new and
    # resized ones are legalized, so that few nets need new wires.
    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    pad_cells
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose -report_file_name $out/eco_violations.rpt

    # Wires of every net whose pins changed or moved are routed anew
    set after [net_shapes]
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $name
    }
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

    filler_placement $fill_masters
    global_connect
    check_placement -verbose -report_file_name $out/eco_violations.rpt
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $out/eco_drc.rpt
} else {
    file copy -force $out/route_drc.rpt $out/eco_drc.rpt
}
set antenna_violations [check_antennas -report_file $out/eco_antennas.rpt]

write_db  $out/eco.odb
write_def $out/eco.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/eco_hold_$corner.rpt
}

report_line  $report "corners that missed" $misses
report_line  $report "nets routed anew" [llength $touched]
report_slack $report
report_tree  $report
report_area  $report
report_line  $report "router violations" [router_violations $out/eco_drc.rpt]
report_line  $report "antenna violations" $antenna_violations
close $report
