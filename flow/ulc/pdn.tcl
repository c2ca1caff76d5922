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
# Rails, M5 and M6 straps over the top's rows and the banks, at the
# partition's pitches; the partitions' obstructions cut them.  The M8 and M9
# mesh covers the whole die and holds the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.800 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.400 -offset 0.800
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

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
# M6 to M9 stacks
# ----------------------------------------------------------------------------
# Each M9 strap is joined to every M6 strap or partition supply pin of its
# net that it crosses.  A generated stack would land on M7 across the whole
# crossing and so on the reserved tracks, so the stacks are single cuts on
# the middle track between two reserved ones, with M7 and M8 landings just
# large enough for the minimum area.  A stack is left out wherever an M8
# strap is within the M8 wide-wire spacing, which also keeps it clear of the
# M8 to M9 via arrays.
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

proc supply_stacks {reserved_layer every} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set vias [lmap name {VIA67 VIA78 VIA89} { $tech findVia $name }]

    # landings in dbu: M7 along its track, M8 across it
    set m7_half [list [expr {[$m7 getWidth] / 2}] [expr {round(0.048 * $dbu)}]]
    set m8_half [list [expr {round(0.064 * $dbu)}] [expr {round(0.032 * $dbu)}]]
    set clearance [expr {round(1.0 * $dbu)}]

    set m8_boxes {}
    foreach name {VDD VSS} {
        lappend m8_boxes {*}[net_boxes [$block findNet $name] M8]
    }

    set count 0
    foreach name {VDD VSS} {
        set net   [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        set lower [concat [net_boxes $net M6] [pin_boxes $net M6]]
        foreach upper [net_boxes $net M9] {
            lassign $upper ux0 uy0 ux1 uy1
            foreach box $lower {
                lassign $box lx0 ly0 lx1 ly1
                set x0 [expr {max($ux0, $lx0) + [lindex $m8_half 0]}]
                set x1 [expr {min($ux1, $lx1) - [lindex $m8_half 0]}]
                if {$x0 > $x1 || $ly1 <= $uy0 || $ly0 >= $uy1} continue
                set y [expr {($ly0 + $ly1) / 2}]
                foreach x [landing_tracks $reserved_layer $every $x0 $x1] {
                    set keep 1
                    foreach strap $m8_boxes {
                        lassign $strap sx0 sy0 sx1 sy1
                        if {$sx0 - $clearance < $x + [lindex $m8_half 0] && $sx1 + $clearance > $x - [lindex $m8_half 0]
                            && $sy0 - $clearance < $y + [lindex $m8_half 1] && $sy1 + $clearance > $y - [lindex $m8_half 1]} {
                            set keep 0
                            break
                        }
                    }
                    if {!$keep} continue
                    foreach via $vias { odb::dbSBox_create $swire $via $x $y STRIPE }
                    lassign $m7_half hx hy
                    odb::dbSBox_create $swire $m7 [expr {$x - $hx}] [expr {$y - $hy}] [expr {$x + $hx}] [expr {$y + $hy}] STRIPE
                    lassign $m8_half hx hy
                    odb::dbSBox_create $swire $m8 [expr {$x - $hx}] [expr {$y - $hy}] [expr {$x + $hx}] [expr {$y + $hy}] STRIPE
                    incr count
                }
            }
        }
    }
    return $count
}

set supply_stack_count [supply_stacks $reserved_layer $reserved_every]
