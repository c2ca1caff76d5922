# ============================================================================
# finish.tcl : final database, netlist, parasitics and abstract
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/config_route.tcl
source $here/padding.tcl
source $here/session.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
file mkdir $out/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $out/finish_violations.rpt
set antenna_violations [check_antennas -report_file $out/finish_antennas.rpt]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# Fill, decaps and taps have no function, so the netlist leaves them out.
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_masters $out/views/$top.v
write_abstract_lef -bloat_occupied_layers $out/views/$top.lef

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
    with_test_ports_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
            > $out/finish_limits_$corner.rpt
    }
}

set report [open $out/finish.rpt w]
report_slack $report
report_tree  $report
report_area  $report
report_line  $report "router violations" [router_violations $out/eco_drc.rpt]
report_line  $report "antenna violations" $antenna_violations
close $report
