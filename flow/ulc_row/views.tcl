# ============================================================================
# views.tcl : timing view of the routed partition at one corner
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
set out    $::env(FLOW_OUT)
set top    $::env(FLOW_TOP)
set corner $::env(FLOW_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output.
set libraries [dict get {slow FLOW_LIBS typical FLOW_TYPICAL_LIBS fast FLOW_FAST_LIBS} $corner]
foreach lib $::env($libraries) { read_liberty $lib }
read_db $::env(FLOW_INPUT)
load_hooks

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written from the constraints less their set_driving_cell
# lines, since the model would count the clock port's driver into every arc
# and the top times its own driver anyway.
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

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The view gives the top the earliest and latest register behind clk.  The
# top balances and leads by the registers at the ports instead, so that a
# skewed inner register does not move the boundary: their mean is written
# beside the view as an offset from the view's midpoint.
# Arrivals are taken midway between early and late, as the port budgets' mean.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { dict set arrivals [get_full_name [$pin instance]] $arrival }
}

set data_inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|scan_.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_}]
set port_registers [dict create]
foreach pin [concat [all_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
                    [all_fanin -to [get_ports $data_outputs] -startpoints_only -flat]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrivals $name]} { dict set port_registers $name [dict get $arrivals $name] }
}
if {![dict size $port_registers]} { error "views: no port register with a clock arrival" }

set all_arrivals  [dict values $arrivals]
set port_arrivals [dict values $port_registers]
set low       [tcl::mathfunc::min {*}$all_arrivals]
set high      [tcl::mathfunc::max {*}$all_arrivals]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / double([llength $port_arrivals])}]
set offset    [expr {$port_mean - ($low + $high) / 2.0}]

set ports [open $out/views/${top}_${corner}_ports.txt w]
puts $ports [format "port_registers %d" [llength $port_arrivals]]
puts $ports [format "port_register_mean_ps %.2f" $port_mean]
puts $ports [format "register_range_ps %.2f %.2f" $low $high]
puts $ports [format "port_register_offset_ps %.2f" $offset]
close $ports

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out/views_$corner.rpt w]
puts $report [format "%-28s %12.1f ps" "setup wns" [sta::worst_slack -max]]
puts $report [format "%-28s %12.1f ps" "hold wns" [sta::worst_slack -min]]
puts $report [format "%-28s %12.1f ps" "clock mean arrival" [mean_clock_arrival clk]]
puts $report [format "%-28s %12s ps" "register clock range" [format "%.1f-%.1f" $low $high]]
puts $report [format "%-28s %12.1f ps" "port register mean" $port_mean]
puts $report [format "%-28s %12d" "port registers" [llength $port_arrivals]]
puts $report [format "%-28s %12.1f ps" "port offset from midpoint" $offset]
close $report
