# ============================================================================
# spares.tcl : spare-cell clusters in the fill of a routed level
# ============================================================================

set level $::env(SPARE_LEVEL)
set flow  [file normalize [file dirname [info script]]/../flow]
source $flow/$level/config.tcl
source $flow/$level/config_route.tcl
if {$level eq "ulc"} { source $flow/ulc/clock.tcl }
source $flow/ulc_row/padding.tcl
source $flow/ulc_row/session.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Cells of one cluster, by kind.  The tie cell holds every input of the
# others low, and their outputs stay open.
set cluster_cells {
    tie    TIELOx1_ASAP7_75t_SL
    nand2  NAND2x1_ASAP7_75t_SL
    nor2   NOR2x1_ASAP7_75t_SL
    inv    INVx1_ASAP7_75t_SL
    buf    BUFx2_ASAP7_75t_SL
    aoi21  AOI21x1_ASAP7_75t_SL
    oai21  OAI21x1_ASAP7_75t_SL
    aoi22  AOI22x1_ASAP7_75t_SL
    xor2   XOR2x1_ASAP7_75t_SL
    dff    DFFHQNx1_ASAP7_75t_SL
}

# Cluster grid, in um: registers are grouped by squares of the pitch, and a
# square with enough registers gets a cluster at their centroid.  Units where
# late fixes land take the finer pitch.  Any register left farther than the
# reach from every cluster gets a cluster of its own.
set spare_settings {
    ulc_row {pitch 20 dense_pitch 14 min_registers 16 dense_min_registers 4 reach 13
             dense_units {u_expansion u_sequencer}}
    ulc     {pitch 30 dense_pitch 20 min_registers 16 dense_min_registers 4 reach 24
             dense_units {u_gain u_reg_port u_reg_file u_sequencer}}
}
dict with spare_settings $level {}

# A spare is placed at most this far from its cluster's centroid, in um
set search_reach 12.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set report [open $out/eco.rpt w]
if {$level eq "ulc"} {
    hold_top_trunks $report
} else {
    hold_clock_trunks $report clk $clock_layers
}

extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
report_slack $report "start"
set start_slack {}
foreach corner {slow fast} {
    foreach side {max min} {
        dict set start_slack $corner $side [sta::worst_slack -$side -scene $corner]
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Centre and unit of every flip-flop of the level, in um
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} continue
    set box  [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name {./[}] 0]
    lappend registers [list $name $unit \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
report_line $report "registers" [llength $registers]

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
set squares {}
foreach register $registers {
    lassign $register name unit x y
    if {$unit in $dense_units} {
        set key [list dense [expr {int($x / $dense_pitch)}] [expr {int($y / $dense_pitch)}]]
    } else {
        set key [list plain [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
    }
    dict lappend squares $key [list $x $y]
}

set anchors {}
foreach key [lsort [dict keys $squares]] {
    set points [dict get $squares $key]
    set least [expr {[lindex $key 0] eq "dense" ? $dense_min_registers : $min_registers}]
    if {[llength $points] < $least} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend anchors [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] [lindex $key 0]]
}
set grid_clusters [llength $anchors]

proc nearest_anchor {x y} {
    set best 1e9
    foreach anchor $::anchors {
        lassign $anchor ax ay
        set best [expr {min($best, hypot($x - $ax, $y - $ay))}]
    }
    return $best
}

foreach register [lsort -index 0 $registers] {
    lassign $register name unit x y
    if {[nearest_anchor $x $y] > $reach} { lappend anchors [list $x $y reach] }
}
report_line $report "clusters on the grid" $grid_clusters
report_line $report "clusters for reach" [expr {[llength $anchors] - $grid_clusters}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# A spare goes only where fill stands and no signal wire or via of M1 or M2
# passes over it, so that its pins can be reached without moving the start
# nets' wires, which stay fixed while the tie nets are routed.  Both are
# kept as intervals of each row.
# Rows by their index from the bottom; macros split a row into pieces that
# share its sites.
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_bottom [[$first_row getBBox] yMin]
set site_x0    [[$first_row getBBox] xMin]
foreach row [$block getRows] {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
}

proc row_index {y} {
    return [expr {($y - $::row_bottom) / $::row_height}]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [row_index [$box yMin]] [list [$box yMin] [$box yMax] $site_x0 [$row getOrient]]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Sorted, merged intervals of a list of {x0 x1}
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}

# Intervals of the first list less those of the second
proc subtract_intervals {intervals taken} {
    set result {}
    foreach interval $intervals {
        set pieces [list $interval]
        foreach cut $taken {
            lassign $cut c0 c1
            set next {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$c1 <= $x0 || $c0 >= $x1} {
                    lappend next $piece
                    continue
                }
                if {$c0 > $x0} { lappend next [list $x0 $c0] }
                if {$c1 < $x1} { lappend next [list $c1 $x1] }
            }
            set pieces $next
        }
        lappend result {*}$pieces
    }
    return $result
}

set fill_rows {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend fill_rows [row_index [$box yMin]] [list [$box xMin] [$box xMax]]
}

# Signal wires on M1 and M2 and vias from them, widened by one site, are
# kept clear
set wire_layers {M1 M2}
set wire_rows {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {$layer eq "NULL" || [$layer getName] ni $wire_layers} continue
        set x0 [expr {[$shape xMin] - $site_width}]
        set x1 [expr {[$shape xMax] + $site_width}]
        for {set index [row_index [$shape yMin]]} {$index <= [row_index [expr {[$shape yMax] - 1}]]} {incr index} {
            dict lappend wire_rows $index [list $x0 $x1]
        }
    }
}

# Padding sites of the listed cells already placed
set padded [padded_masters $padding_min_pins]
set pad_width [expr {$padding_sites * $site_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $padded} continue
    set box [$inst getBBox]
    for {set index [row_index [$box yMin]]} {$index <= [row_index [expr {[$box yMax] - 1}]]} {incr index} {
        dict lappend wire_rows $index [list [expr {[$box xMin] - $pad_width}] [$box xMin]]
        dict lappend wire_rows $index [list [$box xMax] [expr {[$box xMax] + $pad_width}]]
    }
}

set free_rows {}
dict for {index intervals} $fill_rows {
    set taken [expr {[dict exists $wire_rows $index] ? [merge_intervals [dict get $wire_rows $index]] : {}}]
    dict set free_rows $index [subtract_intervals [merge_intervals $intervals] $taken]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every net of the start database and the signature of its wire, to show
# that the router left them as they were
set start_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set start_nets [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}

# From here the global router follows every change.
global_route -start_incremental

# The widest cells are placed first, each at the free place nearest to its
# cluster's centroid, and padded cells keep their padding sites free.
set search_rows  [expr {int(ceil($search_reach * $dbu / $row_height))}]
set search_width [expr {round($search_reach * $dbu)}]

proc place_spare {inst ax ay} {
    global free_rows rows padded padding_sites site_width row_height search_rows search_width
    set master [$inst getMaster]
    set width  [$master getWidth]
    set pad    [expr {[$master getName] in $padded ? $padding_sites * $site_width : 0}]
    set target [row_index [expr {$ay - $row_height / 2}]]
    set best {}
    for {set offset 0} {$offset <= $search_rows} {incr offset} {
        foreach index [lsort -unique [list [expr {$target - $offset}] [expr {$target + $offset}]]] {
            if {![dict exists $free_rows $index]} continue
            lassign [dict get $rows $index] y0 y1 row_x0 orient
            foreach interval [dict get $free_rows $index] {
                lassign $interval x0 x1
                set low  [expr {$row_x0 + int(ceil(double($x0 + $pad - $row_x0) / $site_width)) * $site_width}]
                set high [expr {$row_x0 + int(floor(double($x1 - $pad - $width - $row_x0) / $site_width)) * $site_width}]
                if {$high < $low || abs(($x0 + $x1) / 2 - $ax) > $search_width + ($x1 - $x0) / 2} continue
                set x [expr {$row_x0 + round(double($ax - $width / 2 - $row_x0) / $site_width) * $site_width}]
                set x [expr {min(max($x, $low), $high)}]
                set distance [expr {hypot($x + $width / 2.0 - $ax, ($y0 + $y1) / 2.0 - $ay)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y0 $orient $index $pad]
                }
            }
        }
        # Rows farther out cannot be nearer than the best found
        if {[llength $best] && [lindex $best 0] < $offset * $row_height} break
    }
    if {![llength $best]} { error "spares: no free place for [$inst getName]" }
    lassign $best distance x y orient index pad
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set free_rows $index [subtract_intervals [dict get $free_rows $index] \
        [list [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]]]
}

set added {}
set tie_nets {}
set cluster 0
foreach anchor $anchors {
    lassign $anchor ax ay
    set ax [expr {round($ax * $dbu)}]
    set ay [expr {round($ay * $dbu)}]
    set prefix [format "spare_c%02d" $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    lappend tie_nets $tie_net

    set cells {}
    foreach {kind master_name} $cluster_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $term connect $tie_net }
            if {$kind ne "tie" && [$mterm getIoType] eq "INPUT"}  { $term connect $tie_net }
        }
        lappend cells [list [$master getWidth] $inst]
    }
    foreach entry [lsort -integer -decreasing -index 0 $cells] {
        place_spare [lindex $entry 1] $ax $ay
        lappend added [lindex $entry 1]
    }
    incr cluster
}
report_line $report "clusters" $cluster
report_line $report "spare cells" [llength $added]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill under a spare gives way, and the filler step closes the rest of each
# gap.
set gave_way {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    foreach spare $added {
        set cell [$spare getBBox]
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        lappend gave_way [$inst getName]
        odb::dbInst_destroy $inst
        break
    }
}
set fill_before {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { dict set fill_before [$inst getName] 1 }
}
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $out/eco_violations.rpt

set new_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst] && ![dict exists $fill_before [$inst getName]]} { lappend new_fill [$inst getName] }
}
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
# Only the tie nets are new, and no existing net gains or loses a pin.
set listing [open $out/eco_nets.rpt w]
foreach net $tie_nets { puts $listing [$net getName] }
close $listing
report_line $report "nets routed anew" [llength $tie_nets]

# The start nets' wires are fixed while the tie nets are routed, so that
# the router cannot move them to make way.
set wire_types {}
dict for {name signature} $start_nets {
    set net [$block findNet $name]
    dict set wire_types $name [$net getWireType]
    $net setWireType FIXED
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/eco_drc.rpt
dict for {name type} $wire_types { [$block findNet $name] setWireType $type }

# Every start net keeps its wire
set moved {}
dict for {name signature} $start_nets {
    set wire [[$block findNet $name] getWire]
    set now [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    if {$now ne $signature} { lappend moved $name }
}
report_line $report "start nets rerouted" [llength $moved]
if {[llength $moved]} { error "spares: the router moved [llength $moved] start nets: [lrange $moved 0 9]" }
set antenna_violations [check_antennas -report_file $out/eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The spares join no path, so timing must stay where it was: a negative
# slack, or a worst slack more than a picosecond below the start's at either
# corner, stops the stage.  No repair is scripted.
write_db $out/eco_routed.odb
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
if {$level eq "ulc"} { partition_lead $report "after the spares" }
set misses 0
foreach corner {slow fast} {
    foreach side {max min} {
        set slack [sta::worst_slack -$side -scene $corner]
        if {$slack < 0 || $slack < [dict get $start_slack $corner $side] - 1.0} { incr misses }
    }
}
report_line $report "slacks that moved or missed" $misses
if {$misses} {
    error "spares: timing moved after the spares; no repair is scripted"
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
}
report_slack $report "spares"
report_area  $report
report_line  $report "router violations" [router_violations $out/eco_drc.rpt]
report_line  $report "antenna violations" $antenna_violations
close $report
