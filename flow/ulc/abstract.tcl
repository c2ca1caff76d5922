# ============================================================================
# abstract.tcl : top-level abstract with the reserved M7 tracks open
# ============================================================================

# Origin and pitch of the reserved tracks of a layer, in dbu, from the die's
# track grid
proc reserved_grid {layer_name every} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set lines [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set origin [lindex $lines 0]
    set pitch  [expr {[lindex $lines 1] - $origin}]
    list [expr {$origin - [[$block getDieArea] xMin]}] [expr {$every * $pitch}] $pitch
}

# Number of reserved lines of a layer: those whose minimum wire lies inside
# the die, as in the floorplan's obstructions (tracks.tcl) and on the
# router's grid
proc reserved_count {layer_name every} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set die   [$block getDieArea]
    lassign [reserved_grid $layer_name $every] origin step pitch
    set first [expr {[$die xMin] + $origin}]
    expr {([$die xMax] - [$layer getWidth] / 2 - $first) / $step + 1}
}

# Writes the abstract with every layer in use blocked over the die, except
# the reserved tracks of the reserved layer: there the obstruction is cut
# into strips that leave each reserved track and its spacing open for the
# chip's wires.  Past the last reserved line the strip runs to the die's
# edge, so that a line within half a wire of the edge, which holds no track,
# is blocked.  The abstract states the layer, origin, pitch and count of the
# reserved tracks as macro properties.
proc write_top_abstract {path layer_name every} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    lassign [reserved_grid $layer_name $every] origin step pitch
    set die   [$block getDieArea]
    set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set count [reserved_count $layer_name $every]
    set first [expr {[$die xMin] + $origin}]
    set last  [expr {$first + ($count - 1) * $step}]

    write_abstract_lef -bloat_occupied_layers $path.full
    set source [open $path.full]
    set lines  [split [read $source] \n]
    close $source
    file delete $path.full

    set name [$block getName]
    set origin_um [format %.3f [expr {$origin / double($dbu)}]]
    set step_um   [format %.3f [expr {$step / double($dbu)}]]
    set sink [open $path w]
    set in_layer 0
    set found 0
    foreach line $lines {
        if {[regexp {^END UNITS} $line]} {
            puts $sink $line
            puts $sink ""
            puts $sink "PROPERTYDEFINITIONS"
            puts $sink "    MACRO reservedTrackLayer STRING ;"
            puts $sink "    MACRO reservedTrackOrigin REAL ;"
            puts $sink "    MACRO reservedTrackPitch REAL ;"
            puts $sink "    MACRO reservedTrackCount INTEGER ;"
            puts $sink "END PROPERTYDEFINITIONS"
            continue
        }
        if {[regexp {^\s*SIZE\s} $line]} {
            puts $sink $line
            puts $sink "  # $layer_name tracks x = $origin_um + k * $step_um um, k = 0 to [expr {$count - 1}], stay free for the chip's wires"
            set next [expr {$last + $step}]
            if {$next <= [$die xMax]} {
                puts $sink [format "  # the line x = %.3f um lies within half a wire of the east edge: no track, blocked" \
                    [expr {($next - [$die xMin]) / double($dbu)}]]
            }
            puts $sink "  PROPERTY reservedTrackLayer \"$layer_name\" ;"
            puts $sink "  PROPERTY reservedTrackOrigin $origin_um ;"
            puts $sink "  PROPERTY reservedTrackPitch $step_um ;"
            puts $sink "  PROPERTY reservedTrackCount $count ;"
            continue
        }
        if {[regexp "^\\s*LAYER $layer_name ;" $line]} {
            set in_layer 1
            puts $sink $line
            continue
        }
        if {$in_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            # strips between two reserved tracks, clear of each by its spacing
            set low  [expr {round($x0 * $dbu)}]
            set high [expr {round($x1 * $dbu)}]
            for {set track [expr {$first - $step}]} {$track <= min($high, $last)} {incr track $step} {
                set left  [expr {max($low, $track + $clear)}]
                set right [expr {$track == $last ? $high : min($high, $track + $step - $clear)}]
                if {$right <= $left} continue
                puts $sink [format "     RECT  %.3f %s %.3f %s ;" [expr {$left / double($dbu)}] $y0 [expr {$right / double($dbu)}] $y1]
            }
            set found 1
            continue
        }
        if {$in_layer && ![regexp {^\s*RECT} $line]} { set in_layer 0 }
        puts $sink $line
    }
    close $sink
    if {!$found} { error "write_top_abstract: no $layer_name obstruction in the abstract of $name" }
    return [list $origin_um $step_um]
}
