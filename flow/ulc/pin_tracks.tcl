# ============================================================================
# pin_tracks.tcl : macro and port pins onto free routing tracks
# ============================================================================

# Centre of a pin shape across the layer's direction, in dbu
proc pin_offset {inst shape horizontal} {
    set box [$shape getBox]
    [$inst getTransform] apply $box
    if {$horizontal} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Side on which another macro abuts this one across its width: above,
# below or none
proc abutting_side {inst macros} {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$next xMin] >= [$box xMax] || [$next xMax] <= [$box xMin]} continue
        if {[$next yMin] == [$box yMax]} { return above }
        if {[$next yMax] == [$box yMin]} { return below }
    }
    return none
}

# Moves the supply vias that land on a macro's supply pins along with it
proc move_supply_vias {inst dx dy} {
    set box [$inst getBBox]
    set layers {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach shape [$pin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
        }
    }
    set moving {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia]} continue
                set master [$via getBlockVia]
                if {$master eq "NULL"} { set master [$via getTechVia] }
                if {[[$master getBottomLayer] getName] ni $layers} continue
                lassign [$via getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                lappend moving [list $swire $via $master $x $y [$via getWireShapeType]]
            }
        }
    }
    foreach item $moving {
        lassign $item swire via master x y type
        odb::dbSBox_destroy $via
        odb::dbSBox_create $swire $master [expr {$x + $dx}] [expr {$y + $dy}] $type
    }
}

# Moves each macro by the least step that puts every signal pin on a track
# of its layer, and returns the moves in microns.  The router reaches a block
# pin only on a track, and the floorplan places the partitions and banks on
# the row grid, which the M4 tracks do not share (0.270 against 0.048 um).
# Macros that abut step two tracks apart, since a bank's lowest pin lies
# closer to the RAM below than the spacing to its wide obstruction allows,
# and the supply vias on their pins move with them.
proc align_macro_pins {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set sides [dict create]
    foreach inst $macros { dict set sides $inst [abutting_side $inst $macros] }
    set moves {}
    foreach inst $macros {
        # residue of every signal pin against its layer's track grid
        set steps {}
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            foreach pin [[$term getMTerm] getMPins] {
                foreach shape [$pin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                    set grid  [$block findTrackGrid $layer]
                    set lines [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
                    set origin [lindex $lines 0]
                    set pitch  [expr {[lindex $lines 1] - $origin}]
                    set offset [expr {([pin_offset $inst $shape $horizontal] - $origin) % $pitch}]
                    set axis   [expr {$horizontal ? "y" : "x"}]
                    if {[dict exists $steps $axis] && [lindex [dict get $steps $axis] 0] != $offset} {
                        error "align_macro_pins: [$inst getName] has pins on two track phases in $axis"
                    }
                    dict set steps $axis [list $offset $pitch]
                }
            }
        }
        if {![dict size $steps]} continue

        # least step either way that keeps the macro in the core
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set shift [dict create x 0 y 0]
        dict for {axis residue} $steps {
            lassign $residue offset pitch
            if {$offset == 0} continue
            set low  [expr {$axis eq "y" ? [$core yMin] - [$box yMin] : [$core xMin] - [$box xMin]}]
            set high [expr {$axis eq "y" ? [$core yMax] - [$box yMax] : [$core xMax] - [$box xMax]}]
            set down [expr {-$offset}]
            set up   [expr {$pitch - $offset}]
            set candidates [lsort -command {apply {{a b} { expr {abs($a) - abs($b)} }}} [list $down $up]]
            if {$axis eq "y" && [dict get $sides $inst] eq "above"} { set candidates [list $down] }
            if {$axis eq "y" && [dict get $sides $inst] eq "below"} { set candidates [list [expr {$up + $pitch}]] }
            set chosen ""
            foreach step $candidates {
                if {$step >= $low && $step <= $high} { set chosen $step; break }
            }
            if {$chosen eq ""} { error "align_macro_pins: [$inst getName] cannot reach a track in $axis" }
            dict set shift $axis $chosen
        }
        set dx [dict get $shift x]
        set dy [dict get $shift y]
        if {$dx == 0 && $dy == 0} continue

        move_supply_vias $inst $dx $dy
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus $status
        lappend moves [list [$inst getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
    }
    return $moves
}

# ----------------------------------------------------------------------------
# Port pins under the supply straps
# ----------------------------------------------------------------------------
# Boxes of the supply straps and vias on a layer, in dbu
proc supply_boxes {layer} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    # the via's outline over all its layers, which is no smaller
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

proc boxes_meet {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# Nearest place for a pin box along its edge, a whole number of pitches
# away, clear of the straps and of the other pins
proc free_track {block layer shape strap_gap pin_gap straps pins} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [$layer getPitch]
    set die   [$block getDieArea]
    lassign $shape x0 y0 x1 y1
    for {set k 1} {$k < 200} {incr k} {
        foreach sign {1 -1} {
            set step [expr {$sign * $k * $pitch}]
            set trial [expr {$horizontal
                ? [list $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
                : [list [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]}]
            lassign $trial tx0 ty0 tx1 ty1
            if {$tx0 < [$die xMin] || $ty0 < [$die yMin] || $tx1 > [$die xMax] || $ty1 > [$die yMax]} continue
            set clear 1
            foreach strap $straps {
                if {[boxes_meet $trial $strap $strap_gap]} { set clear 0; break }
            }
            foreach other $pins {
                if {!$clear} break
                if {$other ne $shape && [boxes_meet $trial $other $pin_gap]} { set clear 0 }
            }
            if {$clear} { return $trial }
        }
    }
    return ""
}

# Moves each port pin that a supply strap covers or crowds to the nearest
# free track of its layer along the same edge, and returns the ports moved.
# The pins are placed ahead of the power grid, and the router finds no way
# into a pin under a strap.
proc free_port_pins {} {
    set block [ord::get_db_block]
    set moved {}
    set straps [dict create]
    set pins   [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box   [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set name  [$layer getName]
            if {![dict exists $straps $name]} { dict set straps $name [supply_boxes $layer] }
            # two pitches clear of the straps, whose wide-wire spacing is
            # three times the plain one, and where the edge has room, of the
            # other pins, which place_pins keeps two tracks apart
            set gap   [expr {2 * [$layer getPitch]}]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set blocked 0
            foreach strap [dict get $straps $name] {
                if {[boxes_meet $shape $strap $gap]} { set blocked 1; break }
            }
            if {!$blocked} continue

            # along the edge, one pitch at a time, alternating sides
            set found ""
            foreach pin_gap [list [$layer getPitch] [$layer getSpacing]] {
                set found [free_track $block $layer $shape $gap $pin_gap \
                    [dict get $straps $name] [dict get $pins $name]]
                if {$found ne ""} break
            }
            if {$found eq ""} { error "free_port_pins: no free track for [$bterm getName]" }

            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}$found
            $bpin setPlacementStatus $status
            dict lappend pins $name $found
            lappend moved [$bterm getName]
        }
    }
    return $moved
}
