# ============================================================================
# place.tcl : top-level placement, scan chains, timing at placement
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/../ulc_row/scan.tcl
source $here/../ulc_row/padding.tcl
source $here/../ulc_row/spares.tcl
source $here/../ulc_row/session.tcl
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
set padded [padded_masters $padding_min_pins]
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites

# ----------------------------------------------------------------------------
# Downlink region
# ----------------------------------------------------------------------------
# Between the inner banks' keep-outs, as high as the downlink channel
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set inner_west [[$block findInst [format $bank_instance 1].u_narrow] getBBox]
set inner_east [[$block findInst [format $bank_instance 2].u_narrow] getBBox]
set north_west [[$block findInst [lindex $partitions 0]] getBBox]
set south_west [[$block findInst [lindex $partitions 6]] getBBox]
set region [odb::dbRegion_create $block downlink]
odb::dbBox_create $region [expr {[$inner_west xMax] + $halo_x}] [$south_west yMax] \
    [expr {[$inner_east xMin] - $halo_x}] [$north_west yMin]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region downlink]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $downlink_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {!$members} { error "place: no cell matches $downlink_cells" }

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each clock's scan flip-flops form that clock's chains.  The reset
# synchronizers keep their plain flip-flops, so they are on no chain.
set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set domain_flops [dict create]
set assigned 0
foreach {clock chains} $scan_chains {
    set registers [lmap cell [all_registers -clock [get_clocks $clock] -edge_triggered] { sta::sta_to_db_inst $cell }]
    set flops [lmap inst $scan_flops { if {$inst ni $registers} continue; set inst }]
    dict set domain_flops $clock $flops
    incr assigned [llength $flops]
}
if {$assigned != [llength $scan_flops]} {
    error "place: [llength $scan_flops] scan flip-flops, but $assigned of them on the clocks' chains"
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then be the scan output.  Such a last flip-flop swaps places with the
# one before it.
proc chain_end {block port} {
    regsub -all {[^A-Za-z0-9_]} $port _ stem
    set buffer [$block findInst ${stem}_buffer]
    if {$buffer eq "NULL"} { error "place: no scan output buffer ${stem}_buffer" }
    set input  [lindex [lmap term [$buffer getITerms] { if {![$term isInputSignal]} continue; set term }] 0]
    set net    [$input getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list [$term getInst] $input] }
    }
    error "place: no flip-flop drives $port"
}

proc swap_last_two {block port} {
    lassign [chain_end $block $port] last buffer_input
    set last_in [[$last findITerm SI] getNet]
    set before  [lindex [lmap term [$last_in getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
    if {$before eq "" || ![string match SDFH* [[$before getMaster] getName]]} {
        error "place: chain to $port is one flip-flop long"
    }
    set before_in [[$before findITerm SI] getNet]
    foreach {inst net} [list $last $before_in $before [[$last findITerm QN] getNet]] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
    }
    $buffer_input disconnect
    $buffer_input connect [[$before findITerm QN] getNet]
}

set chain_lengths {}
foreach {clock chains} $scan_chains {
    set inputs  [lmap chain $chains { string cat $scan_in  "\[" $chain "\]" }]
    set outputs [lmap chain $chains { string cat $scan_out "\[" $chain "\]" }]
    lappend chain_lengths {*}[scan_stitch [dict get $domain_flops $clock] $inputs $outputs $port_buffer]
    foreach port $outputs {
        set last [lindex [chain_end $block $port] 0]
        if {[regexp {\.first\$} [$last getName]]} { swap_last_two $block $port }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional constraints, so its
# tree comes only from repairing case-analysed ports too.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
lassign [add_spare_clusters $block ulc] spare_clusters spare_cells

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
# Every endpoint is constrained, every supply pin is on its net, every macro
# is fixed inside the core, and no chain ends on a synchronizer's first stage;
# any miss stops the run.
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
foreach {clock chains} $scan_chains {
    foreach chain $chains {
        set last [lindex [chain_end $block $scan_out\[$chain\]] 0]
        if {[regexp {\.first\$} [$last getName]]} { error "place: chain $chain ends on [$last getName]" }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $out/place_hold.rpt
report_checks -path_delay max -through [get_pins u_row*/psum_*] -group_path_count 5 -fields {slew cap fanout} > $out/place_psum.rpt
report_checks -path_delay max -to [get_pins u_row*/fbc_*] -group_path_count 5 -fields {slew cap fanout} > $out/place_broadcast.rpt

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

# instances by kind, and areas over the core
set counts [dict create cells 0 buffers 0 gates 0 taps 0 rams 0 partitions 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master isBlock]} {
        dict incr counts [expr {$name eq $partition ? "partitions" : "rams"}]
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$name eq $tap_master} {
        dict incr counts taps
    } elseif {[string match ICG* $name]} {
        dict incr counts gates
    } else {
        dict incr counts cells
        if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) ** 2}]

set report [open $out/place.rpt w]
puts $report [format "%-28s %12.1f ps" "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-28s %12.1f ps" "setup tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-28s %12.1f ps" "hold wns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "%-28s %12d" "standard cells" [dict get $counts cells]]
puts $report [format "%-28s %12d" "  buffers and inverters" [dict get $counts buffers]]
puts $report [format "%-28s %12d" "clock gates" [dict get $counts gates]]
puts $report [format "%-28s %12d" "taps and end caps" [dict get $counts taps]]
puts $report [format "%-28s %12d" "RAMs" [dict get $counts rams]]
puts $report [format "%-28s %12d" "partitions" [dict get $counts partitions]]
puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "macro and partition area" $macro_area]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12s" "check_placement" clean]
puts $report [format "%-28s %12s" "chain lengths" [join $chain_lengths ,]]
puts $report [format "%-28s %12d" "scan enable buffers" $scan_en_buffers]
puts $report [format "%-28s %12d" "padded masters" [llength $padded]]
puts $report [format "%-28s %12d" "spare clusters" $spare_clusters]
puts $report [format "%-28s %12d" "spare cells" $spare_cells]
close $report

write_db  $out/place.odb
write_def $out/place.def

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route, after the database is written, shows whether the
# channels and the M7 left to the top carry the broadcast and downlink buses.
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt
set overflow 0
if {[file exists $out/place_congestion.rpt]} {
    set channel [open $out/place_congestion.rpt]
    set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set report [open $out/place.rpt a]
puts $report [format "%-28s %12d" "trial route, gcells over" $overflow]
close $report
