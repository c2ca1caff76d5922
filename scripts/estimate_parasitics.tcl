# ============================================================================
# estimate_parasitics.tcl : SPEF estimated from a placed database
# ============================================================================

# For flat timing ahead of routing; the figures it gives are estimates.
foreach name {ESTIMATE_DATABASE ESTIMATE_SPEF ESTIMATE_LIBS ESTIMATE_SDC ESTIMATE_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "estimate_parasitics: $name is not set" }
}
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_DATABASE)
read_sdc $::env(ESTIMATE_SDC)
source $::env(ESTIMATE_RC)
file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
