# ============================================================================
# finish.tcl : top-level final database, netlist, parasitics and abstract
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/config_route.tcl
source $here/clock.tcl
source $here/abstract.tcl
source $here/../ulc_row/padding.tcl
source $here/../ulc_row/session.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
file mkdir $out/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)
set report [open $out/finish.rpt w]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $out/finish_violations.rpt
set antenna_violations [check_antennas -report_file $out/finish_antennas.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Database, netlist and abstract
# ----------------------------------------------------------------------------
# Fill, decaps and taps have no function, so the netlist leaves them out.
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_masters $out/views/$top.v
lassign [write_top_abstract $out/views/$top.lef $reserved_layer $reserved_every] reserved_origin reserved_pitch

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The timer reads the parasitics from the written SPEF, as sign-off does.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $out/views/$top.spef
read_spef $out/views/$top.spef
write_sdc -map_hpins $out/views/$top.sdc

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/finish_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/finish_hold_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
        > $out/finish_limits_$corner.rpt
}
report_psum $out finish

report_slack      $report
report_psum_slack $report
report_top_tree   $report
report_area       $report
report_line       $report "router violations" [router_violations $out/eco_drc.rpt]
report_line       $report "antenna violations" $antenna_violations
report_line       $report "reserved $reserved_layer tracks" "$reserved_origin + k * $reserved_pitch" um
close $report
