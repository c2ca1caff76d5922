# ============================================================================
# tracks.tcl : M7 tracks reserved for the chip's routing
# ============================================================================

# Blocks every nth track of a layer over the whole die, from the first track
# of the layer's grid, with an obstruction as wide as a minimum wire and
# centred on the track.  A line closer to the die's edge than half a wire
# holds no wire inside the die and no track on the router's grid, so it is
# not reserved.  Returns the origin, pitch and count in microns.
proc reserve_tracks {layer_name every} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] ne "VERTICAL"} {
        error "reserve_tracks: $layer_name is not vertical"
    }

    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "reserve_tracks: $layer_name has no tracks" }
    set lines [lsort -integer [$grid getGridX]]
    set origin [lindex $lines 0]
    set pitch  [expr {[lindex $lines 1] - $origin}]

    set die    [$block getDieArea]
    set half   [expr {[$layer getWidth] / 2}]
    set count 0
    for {set x $origin} {$x + $half <= [$die xMax]} {incr x [expr {$every * $pitch}]} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr count
    }
    return [list [expr {($origin - [$die xMin]) / double($dbu)}] [expr {$pitch / double($dbu)}] $count]
}

# Origin and pitch of a vertical layer's tracks, in dbu
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set lines [lsort -integer [[[ord::get_db_block] findTrackGrid $layer] getGridX]]
    list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# Centre lines of the free tracks between two reserved ones where supply
# stacks may land, within a span: the middle track of each gap, or the outer
# two, next to the reserved tracks.
proc landing_tracks {grid every kind x_low x_high} {
    lassign $grid origin pitch
    set step [expr {$every * $pitch}]
    set offsets [dict get [dict create middle [list [expr {($every / 2) * $pitch}]] \
                                       outer  [list $pitch [expr {($every - 1) * $pitch}]]] $kind]

    set found {}
    for {set k [expr {max(0, ($x_low - $origin) / $step)}]} {$origin + $k * $step <= $x_high} {incr k} {
        foreach offset $offsets {
            set x [expr {$origin + $k * $step + $offset}]
            if {$x >= $x_low && $x <= $x_high} { lappend found $x }
        }
    }
    return $found
}
