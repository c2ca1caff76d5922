# ============================================================================
# symsat.tcl : symmetric layer saturation, ECO on the routed top
# ============================================================================

set flow [file normalize [file dirname [info script]]/../flow/ulc]
source $flow/config.tcl
source $flow/config_route.tcl
source $flow/clock.tcl
source $flow/../ulc_row/padding.tcl
source $flow/../ulc_row/session.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Layer registers of I and Q: bits 15..0 and 31..16 of u_gain.lay_data
set layer_register   {^u_gain\.lay_data\\?\[(\d+)\\?\]}
set components       {i 0 q 16}

# Gates of one component: name, master, inputs by pin (D<k> is the next
# state of bit k, a name the output of another new gate).  All are SLVT and
# inverting, since bits 14..1 arrive 70 ps before the register's setup time
# at SS and a non-inverting form of five gates missed it.
set patch_gates {
    zero_1_3    NOR3x1_ASAP7_75t_SL  {A D1  B D2  C D3}
    zero_4_6    NOR3x1_ASAP7_75t_SL  {A D4  B D5  C D6}
    zero_7_9    NOR3x1_ASAP7_75t_SL  {A D7  B D8  C D9}
    zero_10_12  NOR3x1_ASAP7_75t_SL  {A D10 B D11 C D12}
    zero_13_14  NOR2x1_ASAP7_75t_SL  {A D13 B D14}
    any_low     NAND3x1_ASAP7_75t_SL {A zero_1_3 B zero_4_6 C zero_7_9}
    any_high    NAND3x1_ASAP7_75t_SL {A zero_10_12 B zero_13_14 C D15}
    inverse_0   INVx1_ASAP7_75t_SL   {A D0}
    data        OAI21x1_ASAP7_75t_SL {A1 any_low A2 any_high B inverse_0}
}

# Fill within this distance of a layer register gives way first, and the
# window grows by the same step until the gates are placed.
set fill_window      4.0
set fill_window_max  16.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set report [open $out/eco.rpt w]
hold_top_trunks $report

# Timing of the start database, with its own extraction
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
report_slack $report "1.0"

# ----------------------------------------------------------------------------
# Layer registers
# ----------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    if {[regexp $layer_register [$inst getName] -> bit]} { dict set registers $bit $inst }
}
if {[dict size $registers] != 32} {
    error "symsat: [dict size $registers] layer registers found, 32 expected"
}

# Next-state net of a register bit
proc next_state {bit} {
    set net [[[dict get $::registers $bit] findITerm D] getNet]
    if {$net eq "NULL"} { error "symsat: layer register $bit has no D net" }
    return $net
}

# Endpoints whose logic changes, for the before and after figures
set endpoints {}
dict for {component base} $components {
    lappend endpoints [[dict get $registers $base] getName]/D
}
proc report_endpoints {channel step} {
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            set worst {}
            foreach pin $::endpoints {
                set path [find_timing_paths -to [get_pins $pin] -path_delay $side -scene $corner]
                lappend worst [format %.1f [get_property $path slack]]
            }
            report_line $channel "$step, bit 0 and 16 $name $corner" [join $worst " "] ps
        }
    }
}
report_endpoints $report "1.0"
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -to [get_pins $endpoints] -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_before_setup_$corner.rpt
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# From here the global router follows every change.
global_route -start_incremental

# The next state of bit 0 becomes D0 | (D15 & ~|D14..D1), so that the
# value 0x8000, which every result at or below -32768 gives, leaves as
# 0x8001.
set added   {}
set touched {}
dict for {component base} $components {
    set nets {}
    for {set k 0} {$k < 16} {incr k} {
        dict set nets D$k [next_state [expr {$base + $k}]]
        lappend touched [[dict get $nets D$k] getName]
    }
    set anchor [dict get $registers $base]
    lassign [$anchor getLocation] x y

    foreach {gate master pins} $patch_gates {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { error "symsat: no master $master" }
        set name symsat_${component}_$gate
        set inst [odb::dbInst_create $block $cell $name]
        set output [odb::dbNet_create $block ${name}_output]
        [$inst findITerm Y] connect $output
        dict for {pin source} $pins {
            [$inst findITerm $pin] connect [dict get $nets $source]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set nets $gate $output
    }

    # Bit 0 takes the new next state
    set register_input [$anchor findITerm D]
    $register_input disconnect
    $register_input connect [dict get $nets data]
    report_line $report "bit $base next state" "[[dict get $nets D0] getName] -> [[dict get $nets data] getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only fill gives way.  Fill near the registers is taken out, the new gates
# are legalized with every other cell locked, and the fill that no gate
# overlaps goes back with its name and place; the rest of each gap is
# filled anew.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc fill_near {anchors window} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($window * $dbu)}]
    set found {}
    foreach anchor $anchors {
        set box    [$anchor getBBox]
        set left   [expr {[$box xMin] - $reach}]
        set right  [expr {[$box xMax] + $reach}]
        set bottom [expr {[$box yMin] - $reach}]
        set top    [expr {[$box yMax] + $reach}]
        foreach inst [$block getInsts] {
            if {![is_fill $inst]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] <= $left || [$cell xMin] >= $right} continue
            if {[$cell yMax] <= $bottom || [$cell yMin] >= $top} continue
            dict set found [$inst getName] $inst
        }
    }
    return [dict values $found]
}

set anchors {}
dict for {component base} $components { lappend anchors [dict get $registers $base] }

# Placement status of every start cell, to lock and restore
set status {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
}

set window $fill_window
set removed {}
while 1 {
    foreach inst [fill_near $anchors $window] {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    foreach inst [$block getInsts] {
        if {$inst ni $added} { $inst setPlacementStatus LOCKED }
    }
    set placed [expr {![catch {detailed_placement} message]}]
    dict for {name state} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $state }
    }
    if {$placed} break
    if {$window >= $fill_window_max} { error "symsat: gates not placed within $window um: $message" }
    set window [expr {$window + $fill_window}]
}
report_line $report "fill window" $window um

# Fill that no gate overlaps goes back unchanged
proc overlaps {box others} {
    foreach other $others {
        set cell [$other getBBox]
        if {[$cell xMax] <= [lindex $box 0] || [$cell xMin] >= [lindex $box 2]} continue
        if {[$cell yMax] <= [lindex $box 1] || [$cell yMin] >= [lindex $box 3]} continue
        return 1
    }
    return 0
}
set gave_way {}
foreach entry $removed {
    lassign $entry name master location orient
    set cell [[ord::get_db] findMaster $master]
    lassign $location x y
    set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
    if {[overlaps $box $added]} {
        lappend gave_way $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $status $name]
}
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $out/eco_violations.rpt

set new_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst] && ![dict exists $status [$inst getName]]} { lappend new_fill [$inst getName] }
}
report_line $report "gates added" [llength $added]
report_line $report "fill given way" [llength $gave_way]
report_line $report "fill added" [llength $new_fill]
set listing [open $out/eco_cells.rpt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $listing [format "added  %-22s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
foreach name $gave_way { puts $listing "gave way  $name" }
foreach name $new_fill {
    set inst [$block findInst $name]
    puts $listing [format "fill   %-22s %-22s" $name [[$inst getMaster] getName]]
}
close $listing

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The next-state nets gained a load, and bit 0's lost its register: their
# wires are routed anew with the new gates' nets.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
report_line $report "nets routed anew" [llength $touched]
set listing [open $out/eco_nets.rpt w]
puts $listing [join $touched \n]
close $listing

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/eco_drc.rpt
set antenna_violations [check_antennas -report_file $out/eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# No repair is scripted: setup below zero at either corner, or hold below
# the margin kept for timing across the hierarchy, stops the stage.
write_db $out/eco_routed.odb
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
set lead [partition_lead $report "after the ECO"]
set flat_hold_margin [expr {$eco_hold_margin + max(0.0, $lead)}]
set misses 0
foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0} { incr misses }
    if {[sta::worst_slack -min -scene $corner] < $flat_hold_margin} { incr misses }
}
report_line $report "corners that missed" $misses
if {$misses} {
    error "symsat: timing missed after the ECO; no repair is scripted"
}

write_db  $out/eco.odb
write_def $out/eco.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/eco_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -to [get_pins $endpoints] -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_after_setup_$corner.rpt
}
report_endpoints $report "1.1"
report_slack      $report "1.1"
report_area       $report
report_line       $report "router violations" [router_violations $out/eco_drc.rpt]
report_line       $report "antenna violations" $antenna_violations
close $report
