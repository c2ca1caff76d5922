# ============================================================================
# flat_session.tcl : top and partition netlists linked flat for timing
# ============================================================================

# One corner a session, so that no view mixes the corners.
proc flat_setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

proc flat_file {path} {
    if {![file isfile $path]} { error "flat: no file $path" }
    return $path
}

foreach lib [flat_setting FLAT_LIBS] { read_liberty [flat_file $lib] }
foreach netlist [flat_setting FLAT_NETLISTS] { read_verilog [flat_file $netlist] }
set flat_top   [flat_setting FLAT_TOP]
set flat_block [flat_setting FLAT_BLOCK]
link_design -hier $flat_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF covers its own nets; each partition copy reads the
# partition's SPEF under its instance path.
read_spef [flat_file [flat_setting FLAT_TOP_SPEF]]
set flat_instances [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne $flat_block} continue
    get_full_name $cell
}]
if {![llength $flat_instances]} { error "flat: no instance of $flat_block in $flat_top" }
foreach instance $flat_instances {
    read_spef -path $instance [flat_file [flat_setting FLAT_BLOCK_SPEF]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Behind the tree the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc [flat_file [flat_setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# Settings of the layout tool's own, as in the flow's sessions
if {[info exists ::env(FLAT_HOOKS)]} {
    foreach hook $::env(FLAT_HOOKS) { source [flat_file $hook] }
}

set flat_report [open [flat_setting FLAT_REPORT] w]
set flat_misses 0

proc flat_line {label value {unit ""}} {
    puts $::flat_report [string trimright [format "%-36s %14s %s" $label $value $unit]]
}

proc flat_miss {text} {
    puts $::flat_report "miss: $text"
    incr ::flat_misses
}
