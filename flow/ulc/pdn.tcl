# ============================================================================
# pdn.tcl : power grid of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails, M5 and M6 straps over the top's rows and the banks; the partitions'
# obstructions cut them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.800 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.800
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole RAM; the M5 straps of the
# core grid pass over them and are joined by vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [list $bank_wide $bank_narrow] \
    -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
# VDD and VSS straps over the whole height of the die, which are also the
# top's supply pins.  They are laid here rather than by the grid generator,
# which drops straps that no via of its own joins.
proc mesh_straps {layer_name width spacing pitch offset} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die   [$block getDieArea]
    set counts {}
    foreach {name shift} [list VDD 0.0 VSS [expr {$width + $spacing}]] {
        set net   [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setSigType [$net getSigType]
            $bterm setIoType INOUT
        }
        set count 0
        for {set k 0} {1} {incr k} {
            set x0 [expr {[$die xMin] + round(($offset + $shift + $k * $pitch) * $dbu)}]
            set x1 [expr {$x0 + round($width * $dbu)}]
            if {$x1 > [$die xMax]} break
            incr count
            odb::dbSBox_create $swire $layer $x0 [$die yMin] $x1 [$die yMax] STRIPE
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [$die yMax]
            $bpin setPlacementStatus FIRM
        }
        lappend counts $count
    }
    return $counts
}
set mesh_strap_counts [mesh_straps M9 $mesh_width $mesh_spacing $mesh_pitch $mesh_offset]

# ----------------------------------------------------------------------------
# M6 to M9 stacks
# ----------------------------------------------------------------------------
# Each M9 strap is joined to every M6 strap or partition supply pin of its
# net that it crosses.  A generated stack would land on M7 across the whole
# crossing and so on the reserved tracks, so the stacks land on the free
# tracks between two reserved ones, one M7 landing a track, as wide as the
# cut and as tall as the M6 shape.  Over a partition, where the top routes
# no M7, they take the two tracks next to the reserved ones; elsewhere only
# the middle track, which leaves the other two to the top's wiring.  Each
# landing holds a column of V6 and one of V7 cuts, and an M8 pad across the
# crossing holds an array of V8 cuts.  The V6 and V7 pitch keeps the deck's
# cut spacing of 45 nm, which is wider than the technology LEF's, and V8
# takes the 0.114 um pitch that the grid generator's arrays needed to stream
# cleanly.

# Shapes of a net on a layer, in dbu
proc net_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Supply pin shapes of the blocks on a net and layer, in dbu
proc pin_boxes {net layer_name} {
    set boxes {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach pin [[$term getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $layer_name} continue
                set rect [$shape getBox]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# A via of one cut layer holding a block of cuts at a pitch, with its
# enclosures in x and y on the layers below and above, all in dbu; one via
# is made for each shape and reused.
proc cut_array {cut_name rows cols pitch_x pitch_y enclosures} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set name  stack_${cut_name}_${rows}x${cols}
    set via   [$block findVia $name]
    if {$via ne "NULL"} { return $via }

    set cut  [$tech findLayer $cut_name]
    set size [cut_size $cut_name]
    lassign $enclosures bottom_x bottom_y top_x top_y
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$cut getLowerLayer]
    $params setCutLayer    $cut
    $params setTopLayer    [$cut getUpperLayer]
    $params setXCutSize    $size
    $params setYCutSize    $size
    $params setXCutSpacing [expr {$pitch_x - $size}]
    $params setYCutSpacing [expr {$pitch_y - $size}]
    $params setNumCutRows  $rows
    $params setNumCutCols  $cols
    $params setXBottomEnclosure $bottom_x
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure    $top_x
    $params setYTopEnclosure    $top_y
    $via setViaParams $params
    return $via
}

# Width of a cut layer's cut, from the kit's default via on it, in dbu; the
# layer itself states no width where it has cut classes.
proc cut_size {cut_name} {
    foreach via [[ord::get_db_tech] getVias] {
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $cut_name} { return [$box getDX] }
        }
    }
    error "cut_size: no via of the kit has a $cut_name cut"
}

# Cuts of a given size at a pitch that fit in a span, all in dbu
proc cuts_in {span size pitch} {
    expr {$span < $size ? 0 : ($span - $size) / $pitch + 1}
}

proc supply_stacks {reserved_layer every cut_pitches} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set m8    [$tech findLayer M8]
    set pitch [dict create]
    dict for {cut value} $cut_pitches { dict set pitch $cut [expr {round($value * $dbu)}] }
    set grid  [track_grid $reserved_layer]
    set v6_size [cut_size V6]
    set v8_size [cut_size V8]

    # Enclosures of the V6 and V7 cuts at their column ends and on M8, and
    # of the V8 array in its pad; the pad margin is from a track to the pad's
    # edge.
    set cut_enclosure [expr {round(0.011 * $dbu)}]
    set v8_enclosure  [expr {round(0.020 * $dbu)}]
    set pad_margin    [expr {$v6_size / 2 + $cut_enclosure + $v8_enclosure}]

    set count 0
    foreach name {VDD VSS} {
        set net   [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        set lower {}
        foreach box [net_boxes $net M6] { lappend lower [list $box middle] }
        foreach box [pin_boxes $net M6] { lappend lower [list $box outer] }
        foreach upper [net_boxes $net M9] {
            lassign $upper ux0 uy0 ux1 uy1
            foreach item $lower {
                lassign $item box kind
                lassign $box lx0 ly0 lx1 ly1
                if {$ly0 < $uy0 || $ly1 > $uy1} continue
                set x0 [expr {max($ux0, $lx0) + $pad_margin}]
                set x1 [expr {min($ux1, $lx1) - $pad_margin}]
                if {$x0 > $x1} continue
                set tracks [landing_tracks $grid $every $kind $x0 $x1]
                if {![llength $tracks]} continue

                # V6 and V7 columns on each landing track
                set height [expr {$ly1 - $ly0}]
                set rows [cuts_in $height $v6_size [dict get $pitch V6]]
                set y [expr {($ly0 + $ly1) / 2}]
                set v6 [cut_array V6 $rows 1 [dict get $pitch V6] [dict get $pitch V6] [list $cut_enclosure 0 0 $cut_enclosure]]
                set v7 [cut_array V7 $rows 1 [dict get $pitch V7] [dict get $pitch V7] [list 0 $cut_enclosure $cut_enclosure 0]]
                foreach x $tracks {
                    odb::dbSBox_create $swire $v6 $x $y STRIPE
                    odb::dbSBox_create $swire $v7 $x $y STRIPE
                }

                # M8 pad over the landings, and the V8 array to the strap
                set pad_x0 [expr {[lindex $tracks 0] - $pad_margin}]
                set pad_x1 [expr {[lindex $tracks end] + $pad_margin}]
                odb::dbSBox_create $swire $m8 $pad_x0 $ly0 $pad_x1 $ly1 STRIPE
                set columns [cuts_in [expr {$pad_x1 - $pad_x0 - 2 * $v8_enclosure}] $v8_size [dict get $pitch V8]]
                set v8_rows [cuts_in $height $v8_size [dict get $pitch V8]]
                set v8 [cut_array V8 $v8_rows $columns [dict get $pitch V8] [dict get $pitch V8] {0 0 0 0}]
                odb::dbSBox_create $swire $v8 [expr {($pad_x0 + $pad_x1) / 2}] $y STRIPE
                incr count
            }
        }
    }
    return $count
}

set supply_stack_count [supply_stacks $reserved_layer $reserved_every $stack_cut_pitches]
