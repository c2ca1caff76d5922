# ============================================================================
# cts.tcl : row partition clock tree and timing repair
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
open_stage $::env(FLOW_INPUT) 0

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5,
# which has 19.
set_wire_rc -clock -layer $clock_estimate_layer

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The weight buffers stay on the clock net while the tree is built.  The tree
# builder gives each of their clock pins a leaf of its own under the register
# trunk, balanced with the registers around it.  Taken off the net and hung on
# the nearest free-running register leaf afterwards, they were clocked 120 to
# 340 ps apart, since most leaves beside them are behind the lanes' gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Read again now that the tree stands: the port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
pad_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

set report [open $out/cts.rpt w]
report_slack  $report
report_tree   $report
report_area   $report
close $report

write_db  $out/cts.odb
write_def $out/cts.def
