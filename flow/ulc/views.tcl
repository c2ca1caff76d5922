# ============================================================================
# views.tcl : abstract and timing view of the placed partition
# ============================================================================

set out    $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set libraries [dict get [dict create slow FLOW_LIBS fast FLOW_FAST_LIBS] $corner]
foreach lib $::env($libraries) { read_liberty $lib }
read_db $::env(FLOW_INPUT)

# write_timing_model folds the clock port's driving cell into every arc, so
# the view is written from a copy of the partition's constraints without it.
set source [open $::env(FLOW_SDC)]
set constraints [split [read $source] "\n"]
close $source
set sdc $out/ulc_row_views.sdc
set copy [open $sdc w]
foreach line $constraints {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy
read_sdc $sdc
source $::env(FLOW_RC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name ulc_row_$corner -cell_name ulc_row $out/ulc_row_$corner.lib

# The abstract blocks every layer that the partition uses, so the top routes
# over it on M7 only and reaches it at its pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/ulc_row.lef
}
