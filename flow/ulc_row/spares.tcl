# ============================================================================
# spares.tcl : spare-cell clusters and macro clock gates at placement
# ============================================================================

# Cells of one cluster, by kind.  The tie cell holds every input of the
# others low, and their outputs stay open.
set spare_cluster_cells {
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
# reach from every cluster gets a cluster of its own.  The reach stays below
# the specification's distance (16 um in the partition, 28 um at the top),
# since the legalizer and later repairs move cells.
set spare_settings {
    ulc_row {pitch 20 dense_pitch 14 min_registers 16 dense_min_registers 4 reach 13
             dense_units {u_expansion u_sequencer}}
    ulc     {pitch 30 dense_pitch 20 min_registers 16 dense_min_registers 4 reach 24
             dense_units {u_gain u_reg_port u_reg_file u_sequencer}}
}

# Centre and unit of every flip-flop of the block, in um
proc spare_registers {block} {
    set dbu [$block getDbUnitsPerMicron]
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
    return $registers
}

# Cluster centres {x y kind} in um, from the registers' places
proc spare_anchors {registers settings} {
    dict with settings {}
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

    foreach register [lsort -index 0 $registers] {
        lassign $register name unit x y
        set nearest 1e9
        foreach anchor $anchors {
            lassign $anchor ax ay
            set nearest [expr {min($nearest, hypot($x - $ax, $y - $ay))}]
        }
        if {$nearest > $reach} { lappend anchors [list $x $y reach] }
    }
    return $anchors
}

# Adds the clusters at their centres, unplaced in the legal sense: the
# detailed placement that follows moves each cell to the nearest free site.
# Spares and their tie nets are kept from repair.  Returns {clusters cells}.
proc add_spare_clusters {block level} {
    global spare_settings spare_cluster_cells
    set dbu     [$block getDbUnitsPerMicron]
    set core    [$block getCoreArea]
    set anchors [spare_anchors [spare_registers $block] [dict get $spare_settings $level]]
    set cells 0
    set cluster 0
    foreach anchor $anchors {
        lassign $anchor ax ay
        set prefix  [format "spare_c%02d" $cluster]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
        foreach {kind master_name} $spare_cluster_cells {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $term connect $tie_net }
                if {$kind ne "tie" && [$mterm getIoType] eq "INPUT"}  { $term connect $tie_net }
            }
            set x [expr {round($ax * $dbu - [$master getWidth] / 2.0)}]
            set y [expr {round($ay * $dbu - [$master getHeight] / 2.0)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set_dont_touch [get_cells ${prefix}_$kind]
            incr cells
        }
        set_dont_touch [get_nets ${prefix}_tie_low]
        incr cluster
    }
    return [list $cluster $cells]
}

# Each clock gate that drives a macro's clock pin by itself is moved onto that
# pin, so that the legalizer sets it in the first free site beside the macro
# and the gated net is a short stub at the leaf.  Returns the gates moved.
proc place_macro_clock_gates {block macro_master pins} {
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        foreach pin $pins {
            set term [$inst findITerm $pin]
            set net  [$term getNet]
            if {$net eq "NULL"} continue
            set driver [lindex [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; $other getInst }] 0]
            if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
            if {[llength [$net getITerms]] != 2} {
                error "spares: gated clock net [$net getName] has more than the gate and [$inst getName]/$pin"
            }
            set box    [$term getBBox]
            set master [$driver getMaster]
            $driver setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
                [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
            $driver setPlacementStatus PLACED
            lappend moved [$driver getName]
        }
    }
    return $moved
}
