# ============================================================================
# views.tcl : timing view of the routed top level at one corner
# ============================================================================

source [file join [file dirname [info script]] .. ulc_row session.tcl]
set out    $::env(FLOW_OUT)
set top    $::env(FLOW_TOP)
set corner $::env(FLOW_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output.  The partitions come in by their own view of the corner.
set libraries [dict get {slow FLOW_LIBS typical FLOW_TYPICAL_LIBS fast FLOW_FAST_LIBS} $corner]
foreach lib $::env($libraries) { read_liberty $lib }
read_db $::env(FLOW_INPUT)
load_hooks

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written from the constraints less their set_driving_cell
# lines, since the model would count the clock ports' driver into every arc.
set source [open $::env(FLOW_SDC)]
set lines  [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set sdc $out/views/${top}_views.sdc
set sink [open $sdc w]
puts $sink [join $lines \n]
close $sink

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_RC)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
write_timing_model -library_name ${top}_$corner -cell_name $top $out/views/${top}_$corner.lib

set report [open $out/views_$corner.rpt w]
puts $report [format "%-28s %12.1f ps" "setup wns" [sta::worst_slack -max]]
puts $report [format "%-28s %12.1f ps" "hold wns" [sta::worst_slack -min]]
foreach clock {clk dl_clk reg_clk} {
    puts $report [format "%-28s %12.1f ps" "$clock mean arrival" [mean_clock_arrival $clock]]
}
close $report
