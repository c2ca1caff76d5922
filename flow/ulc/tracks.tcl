# ============================================================================
# tracks.tcl : M7 tracks reserved for the chip's routing
# ============================================================================

# Blocks every nth track of a layer over the whole die, from the first track
# of the layer's grid, with an obstruction as wide as a minimum wire and
# centred on the track.  Returns the origin, pitch and count in microns.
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
    for {set x $origin} {$x <= [$die xMax]} {incr x [expr {$every * $pitch}]} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr count
    }
    return [list [expr {($origin - [$die xMin]) / double($dbu)}] [expr {$pitch / double($dbu)}] $count]
}

# Centre lines of the tracks that stay free between two reserved ones, where
# the top's own supply stacks may land: the middle track of each gap.
proc landing_tracks {layer_name every x_low x_high} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set lines [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set origin [lindex $lines 0]
    set pitch  [expr {[lindex $lines 1] - $origin}]
    set step   [expr {$every * $pitch}]
    set offset [expr {($every / 2) * $pitch}]

    set first [expr {int(ceil(double($x_low - $origin - $offset) / $step))}]
    set found {}
    for {set k [expr {max(0, $first)}]} {1} {incr k} {
        set x [expr {$origin + $k * $step + $offset}]
        if {$x > $x_high} break
        lappend found $x
    }
    return $found
}
