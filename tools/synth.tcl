# ============================================================================
# synth.tcl : synthesis of one level of the combiner
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top        [setting SYNTH_TOP]
set out        [setting SYNTH_OUT]
set threads    [setting THREADS 8]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell libraries come first, since the first one read sets the units (ps).
set_thread_count $threads
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS " "] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS " "] { read_lef $lef }

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set options [list -top $top -ignore_assertions]
foreach define [setting SYNTH_DEFINES " "] { lappend options -define $define }
foreach box [setting SYNTH_BLACKBOXES " "] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting SYNTH_RTL]

# Registers pair by name with the RTL for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

set stages [setting SYNTH_STAGES " "]
if {[string trim $stages] ne ""} {
    synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages
} else {
    synthesize -effort [setting SYNTH_EFFORT medium]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

# Cells by threshold flavour, from the cell name's suffix (_L, _R, _SL)
set counts [dict create L 0 R 0 SL 0 other 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macro
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set channel [open $out/flavours.rpt w]
puts $channel [format "%-8s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
    set count [dict get $counts $flavour]
    puts $channel [format "%-8s %8d %6.1f%%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts $channel [format "%-8s %8d" total $cells]
puts $channel [format "%-8s %8d" macros [dict get $counts macro]]
puts $channel [format "%-8s %8d" other [dict get $counts other]]
close $channel
