# ============================================================================
# place.tcl : row partition placement, scan chains, timing at placement
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/scan.tcl
source $here/padding.tcl
source $here/spares.tcl
source $here/session.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
load_hooks
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
set padded [padded_masters $padding_min_pins]
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set inputs  [lsort -dictionary [lmap port [get_ports $scan_in*]  { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [get_ports $scan_out*] { get_full_name $port }]]
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
    error "place: [llength $inputs] scan inputs and [llength $outputs] outputs for $scan_chains chains"
}
set chain_lengths [scan_stitch $flops $inputs $outputs $port_buffer]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional constraints, so its
# tree comes only from repairing case-analysed ports too.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports

# ----------------------------------------------------------------------------
# Write clock gates and Spare clusters
# ----------------------------------------------------------------------------
set gates [place_macro_clock_gates $block $weight_buffer {wclk rclk}]
if {[llength $gates] != [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $weight_buffer]]} {
    error "place: [llength $gates] write clock gates for the weight buffers"
}
lassign [add_spare_clusters $block ulc_row] spare_clusters spare_cells

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
global_connect

# check_placement stops the run on any fault, so a written database is legal.
check_placement -verbose -report_file_name $out/place_violations.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every endpoint is constrained, every supply pin is on its net, and every
# macro is fixed inside the core; any miss stops the run.
with_output_to_variable setup_check { check_setup -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoints} $setup_check -> count]} {
    error "place: $count unconstrained endpoints"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            error "place: macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "place: macro [$inst getName] leaves the core"
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $out/place_hold.rpt

# buffers and inverters in the scan enable tree
proc tree_buffers {net} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [expr {1 + [tree_buffers [$output getNet]]}]
            }
        }
    }
    return $count
}
set scan_en_buffers [tree_buffers [[$block findBTerm $scan_enable] getNet]]

# areas over the core
set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) ** 2}]

set report [open $out/place.rpt w]
puts $report [format "%-24s %12.1f ps" "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %12.1f ps" "setup tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-24s %12.1f ps" "hold wns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "%-24s %12d" instances [llength [$block getInsts]]]
puts $report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %12s" "check_placement" clean]
puts $report [format "%-24s %12s" "chain lengths" [join $chain_lengths ,]]
puts $report [format "%-24s %12d" "scan enable buffers" $scan_en_buffers]
puts $report [format "%-24s %12d" "padded masters" [llength $padded]]
puts $report [format "%-24s %12d" "spare clusters" $spare_clusters]
puts $report [format "%-24s %12d" "spare cells" $spare_cells]
puts $report [format "%-24s %12d" "write clock gates" [llength $gates]]
close $report

write_db  $out/place.odb
write_def $out/place.def
