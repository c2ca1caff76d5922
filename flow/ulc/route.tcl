# ============================================================================
# route.tcl : top-level global and detailed routing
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
# The M7 obstructions on the reserved tracks come with the database and stay
# in it to the end.
open_stage $::env(FLOW_INPUT)
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set report [open $out/route.rpt w]
hold_top_trunks $report

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $out/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# repair_design also buffers nets into and over the blocks for sharper edges
# where no limit asks for it (7,709 buffers in one run), so it runs only where
# the global routes break a slew, load or fanout limit.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $limits] ne ""} { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_trunk_buffers $report $trunk_padding_sites
detailed_placement
check_placement -verbose -report_file_name $out/route_violations.rpt

# Routes again over the moved and new cells
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_slack $report "global route"
report_global_route $report $out/route_congestion.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decaps and fillers go in ahead of detailed routing, so that the router
# keeps its wires clear of them.
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $out/route_violations.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/route_drc.rpt
set antenna_violations [check_antennas -report_file $out/route_antennas.rpt]

write_db  $out/route.odb
write_def $out/route.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/route_hold_$corner.rpt
}
report_psum $out route

report_slack      $report
report_psum_slack $report
report_top_tree   $report
report_area       $report
report_line       $report "router violations" [router_violations $out/route_drc.rpt]
report_line       $report "antenna violations" $antenna_violations
close $report
