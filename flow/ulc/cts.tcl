# ============================================================================
# cts.tcl : top-level clock trees and timing repair
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/config_route.tcl
source $here/clock.tcl
source $here/../ulc_row/padding.tcl
source $here/../ulc_row/session.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT) 0
set_wire_rc -clock -layer $clock_estimate_layer

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The partitions' clk pins are sinks whose views carry the partition's own
# clock tree delay, so the tree reaches them that much ahead of the top's
# registers.  The factor banks stay on their net: the tree builder gives each
# bank clock pin a leaf within the register tree, within 13 ps of the
# register mean once routed.  Taken off the net and hung on the nearest
# register leaf afterwards, they were clocked 33 to 63 ps after the mean and
# spread the registers' own latency by 30 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Downlink leaf buffers
# ----------------------------------------------------------------------------
# The downlink region admits only its members, and the tree builder puts
# each leaf buffer where its branch enters the region's south edge, not among
# its registers: the legalizer then moved eleven of the twelve downlink clock
# buffers into the one row under the region, 0.24 mW on one pair of rails
# and the top's worst drop at L4.  Where the product asks for it, every new
# clock buffer whose loads are all region members joins the region and
# starts from its loads' centroid, so that the legalizer spreads the leaf
# buffers over the region's rows beside their registers.
if {$downlink_leaves_in_region} {
    set block  [ord::get_db_block]
    set group  [$block findGroup downlink]
    if {$group eq "NULL"} { error "cts: the placement left no downlink group" }
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set loads {}
        set inside 1
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            lappend loads [[$term getInst] getLocation]
            if {[[$term getInst] getGroup] ne $group} { set inside 0 }
        }
        if {![llength $loads] || !$inside} continue
        $group addInst $inst
        set xs [lmap point $loads { lindex $point 0 }]
        set ys [lmap point $loads { lindex $point 1 }]
        $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        incr joined
    }
    if {!$joined} { error "cts: no clock buffer drives only downlink registers" }
    puts "cts: $joined downlink leaf buffers joined the downlink region at their loads' centroids"
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which across the
# hierarchy is mostly the partitions'.  Where the partitions' registers still
# lead the top's, the top's own hold repair keeps that much more margin.
set report [open $out/cts.rpt w]
balance_partitions $report
set lead [partition_lead $report "after balance"]
set flat_hold_margin [expr {$hold_margin + max(0.0, $lead)}]
report_line $report "hold margin" [format %.1f $flat_hold_margin] ps

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
pad_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $flat_hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name $out/cts_violations.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $out/cts_tree.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/cts_hold_$corner.rpt
}
report_psum $out cts

report_slack $report
report_psum_slack $report
partition_lead $report repaired
report_top_tree $report
report_area $report
close $report

write_db  $out/cts.odb
write_def $out/cts.def

# Netlist and estimated parasitics for timing across the hierarchy
file mkdir $out/cts_flat
write_verilog -remove_cells $physical_masters $out/cts_flat/$::env(FLOW_TOP).v
estimate_parasitics -placement -spef_file $out/cts_flat/$::env(FLOW_TOP).spef
