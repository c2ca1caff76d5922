# ============================================================================
# floorplan.tcl : top-level outline, partitions, banks, pins, grid
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/tracks.tcl
source $here/../ulc_row/scan.tcl
source $here/../ulc_row/session.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
load_hooks
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {$step * round($value / $step)} }

foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The partition's size comes from its abstract, and the channel is a whole
# number of rows.
set partition_master [$db findMaster $partition]
if {$partition_master eq "NULL"} { error "floorplan: no abstract of $partition" }
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set channel    [expr {$row_height * floor($downlink_channel / $row_height + 1e-6)}]
set die_height [expr {2 * $partition_height + $channel}]
set die_width  [snap [expr {$die_aspect * $die_height}] [expr {2 * $site_width}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Macros are placed without -exact, which moves each by less than a track so
# that its pins lie on the tracks of their layer.  The router reaches a block
# pin only on a track: placed exactly on the row grid (0.270 um, against the
# M4 pitch of 0.048 um), the banks and north partitions had 2,476 pins
# without access.  The north partitions end 6 nm below the die's top edge.
foreach {name corner orientation} $partitions {
    if {[$block findInst $name] eq "NULL"} { error "floorplan: no partition $name" }
    lassign [split $corner -] vertical horizontal
    set x [expr {$horizontal eq "west" ? 0.0 : $die_width - $partition_width}]
    set y [expr {$vertical eq "south" ? 0.0 : $die_height - $partition_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank is its wide RAM over its narrow RAM, centred on the die's height.
# The wide RAM stands bank_gap, a whole number of M4 pitches, above the narrow
# RAM's placed top edge, so its pins stay on the tracks too.
set wide_master   [$db findMaster $bank_wide]
set narrow_master [$db findMaster $bank_narrow]
set bank_width    [microns [$wide_master getWidth]]
set narrow_height [microns [$narrow_master getHeight]]
set bank_height   [expr {$narrow_height + $bank_gap + [microns [$wide_master getHeight]]}]
set bank_bottom   [snap [expr {($die_height - $bank_height) / 2}] $row_height]

set spine_west [expr {$partition_width}]
set spine_east [expr {$die_width - $partition_width}]
set bank_x [dict create]
foreach {bank side position orientation} $banks {
    set offset [expr {$outer_channel + ($position eq "inner" ? $bank_width + $bank_channel : 0.0)}]
    set x [expr {$side eq "west" ? $spine_west + $offset : $spine_east - $offset - $bank_width}]
    set x [snap $x $site_width]
    dict set bank_x $bank $x
    set prefix [format $bank_instance $bank]
    set y $bank_bottom
    foreach part {u_narrow u_wide} {
        set inst [$block findInst $prefix.$part]
        if {$inst eq "NULL"} { error "floorplan: no bank RAM $prefix.$part" }
        place_macro -macro_name $prefix.$part -location [list $x $y] -orientation $orientation
        set y [expr {[microns [[$inst getBBox] yMax]] + $bank_gap}]
    }
}
set centre_strip [expr {[dict get $bank_x 2] - [dict get $bank_x 1] - $bank_width}]
if {$centre_strip < $bank_channel} {
    error "floorplan: the centre strip is only [format %.2f $centre_strip] um wide"
}

# ----------------------------------------------------------------------------
# Macro pins on tracks
# ----------------------------------------------------------------------------
# Signal pins of the macros whose centre lies off every track of their layer
proc off_track_pins {block} {
    set grids [dict create]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            foreach pin [[$term getMTerm] getMPins] {
                foreach shape [$pin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                    if {![dict exists $grids [$layer getName]]} {
                        set grid  [$block findTrackGrid $layer]
                        set lines [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
                        dict set grids [$layer getName] [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
                    }
                    lassign [dict get $grids [$layer getName]] origin pitch
                    set box [$shape getBox]
                    [$inst getTransform] apply $box
                    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                    if {($centre - $origin) % $pitch} { incr count }
                }
            }
        }
    }
    return $count
}
set off_track [off_track_pins $block]
if {$off_track} { error "floorplan: $off_track macro pins lie off their layer's tracks" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
lassign [reserve_tracks $reserved_layer $reserved_every] reserved_origin reserved_pitch reserved_count

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
set swapped [scan_swap $scan_enable $tie_low_master]

# Each partition's chains leave at their own block scan outputs, which the
# netlist holds at 0 through buffers.
proc drive_port {block port_name term} {
    set port_net [[$block findBTerm $port_name] getNet]
    foreach driver [$port_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        $driver disconnect
        set busy [lmap t [$inst getITerms] { expr {[$t isOutputSignal] && [$t getNet] ne "NULL"} }]
        if {1 ni $busy} { odb::dbInst_destroy $inst }
    }
    set old [$term getNet]
    $term disconnect
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    $term connect $port_net
}
foreach {name corner orientation} $partitions {
    regexp {([0-9]+)$} $name -> row
    set inst [$block findInst $name]
    for {set bit 0} {$bit < $partition_chains} {incr bit} {
        set chain [expr {$partition_chains * $row + $bit}]
        drive_port $block $scan_out\[$chain\] [$inst findITerm $scan_out\[$bit\]]
    }
}

# The constraints are read once the flip-flops are swapped: the swap builds
# each flip-flop anew under its name, and the timer drops an exception that
# names an instance destroyed after it was read (the register port's
# synchronizer and crossing exceptions).  Nothing before this point is timed.
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $here/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal pin goes where release 1.3 had it (constraints/ulc_pins.txt,
# drawn from the 1.3 top's final DEF), so that the block's footprint for
# chip integration is unchanged.  On the 2.0 netlist the pin placer set pins
# of the right edge beside the supply straps.  The pins are placed after the
# grid; every port must be on the list, on its group's edge and within its
# group's span: north and south pins within the spine, west and east pins
# within the downlink channel.
set channel_low  [microns [[[$block findInst [lindex $partitions 6]] getBBox] yMax]]
set channel_high [microns [[[$block findInst [lindex $partitions 0]] getBBox] yMin]]
set spans [dict create \
    top    [list $spine_west $spine_east] \
    bottom [list $spine_west $spine_east] \
    left   [list $channel_low $channel_high] \
    right  [list $channel_low $channel_high]]
set placed {}
foreach {edge patterns} $pin_groups {
    lappend placed {*}[lsort -unique [lmap port [get_ports $patterns] { get_full_name $port }]]
}
set loose [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} continue
    set name
}]
if {[llength $loose]} { error "floorplan: ports on no edge: $loose" }

set pin_list [open $pin_list_file]
set listed {}
while {[gets $pin_list line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+) (M\d) (-?[\d.]+) (-?[\d.]+) ([\d.]+) ([\d.]+)$} $line -> name layer x y width height]} {
        error "floorplan: cannot read pin line '$line' of $pin_list_file"
    }
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: listed pin $name is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status \
        -force_to_die_boundary
    lappend listed $name
}
close $pin_list
set unlisted [lmap name $placed { if {$name in $listed} continue; set name }]
if {[llength $unlisted]} { error "floorplan: ports not on the pin list: [lrange $unlisted 0 9]" }

set die  [$block getDieArea]
set near [expr {round(0.1 * $dbu)}]
foreach {edge patterns} $pin_groups {
    lassign [dict get $spans $edge] low high
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set box  [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        switch $edge {
            left    { set gap [expr {[$box xMin] - [$die xMin]}]; set along [$box yCenter] }
            right   { set gap [expr {[$die xMax] - [$box xMax]}]; set along [$box yCenter] }
            bottom  { set gap [expr {[$box yMin] - [$die yMin]}]; set along [$box xCenter] }
            default { set gap [expr {[$die yMax] - [$box yMax]}]; set along [$box xCenter] }
        }
        if {$gap < 0 || $gap >= $near} { error "floorplan: pin $name is not on the $edge edge" }
        set along [microns $along]
        if {$along < $low || $along > $high} {
            error "floorplan: pin $name lies at [format %.3f $along] um, outside the $edge span [format %.3f $low]-[format %.3f $high]"
        }
    }
}

# Signal pins that lie closer to a supply wire or via of their layer than the
# layer's spacing to a wide wire.  Only supply shapes near the die's edge can
# reach a pin.
proc pins_by_straps {block reach} {
    set die [$block getDieArea]
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] > [$die xMin] + $reach && [$box xMax] < [$die xMax] - $reach
                    && [$box yMin] > [$die yMin] + $reach && [$box yMax] < [$die yMax] - $reach} continue
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    dict lappend shapes [[$via getBottomLayer] getName] $rect
                    dict lappend shapes [[$via getTopLayer] getName] $rect
                } else {
                    dict lappend shapes [[$box getTechLayer] getName] $rect
                }
            }
        }
    }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {![dict exists $shapes [$layer getName]]} continue
                foreach shape [dict get $shapes [$layer getName]] {
                    lassign $shape x0 y0 x1 y1
                    set width [expr {min($x1 - $x0, $y1 - $y0)}]
                    set gap [$layer getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]]
                    if {[$box xMin] < $x1 + $gap && $x0 < [$box xMax] + $gap
                        && [$box yMin] < $y1 + $gap && $y0 < [$box yMax] + $gap} {
                        lappend found [$bterm getName]
                        break
                    }
                }
            }
        }
    }
    return $found
}
set crowded [pins_by_straps $block [expr {round(1.0 * $dbu)}]]
if {[llength $crowded]} { error "floorplan: pins by the supply straps: [lrange $crowded 0 9]" }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set std_area 0.0
set macro_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
        if {[$master getName] eq $tap_master} { incr tap_count }
    }
}
set report [open $out/floorplan.rpt w]
puts $report [format "%-28s %10.3f x %.3f um (aspect %.4f)" die $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.3f x %.3f um" partition $partition_width $partition_height]
puts $report [format "%-28s %10.3f um" "downlink channel" $channel]
puts $report [format "%-28s %10.3f um" "spine" [expr {$spine_east - $spine_west}]]
puts $report [format "%-28s %10.3f um" "partition to outer bank" [expr {[dict get $bank_x 0] - $spine_west}]]
puts $report [format "%-28s %10.3f um" "outer to inner bank" [expr {[dict get $bank_x 1] - [dict get $bank_x 0] - $bank_width}]]
puts $report [format "%-28s %10.3f um" "centre strip" $centre_strip]
set stack_low  [microns [[[$block findInst [format $bank_instance 0].u_narrow] getBBox] yMin]]
set stack_high [microns [[[$block findInst [format $bank_instance 0].u_wide] getBBox] yMax]]
puts $report [format "%-28s %10.3f to %.3f um" "bank stack" $stack_low $stack_high]
puts $report [format "%-28s %10.3f um" "narrow to wide RAM" $bank_gap]
puts $report [format "%-28s %10.3f to %.3f um" "downlink channel, placed" $channel_low $channel_high]
puts $report [format "%-28s %10d" "macro pins off track" $off_track]
puts $report [format "%-28s %10d" "pins by supply straps" [llength $crowded]]
puts $report [format "%-28s %10.1f um2" "standard cells and taps" $std_area]
puts $report [format "%-28s %10.1f um2" "macros and partitions" $macro_area]
puts $report [format "%-28s %10d" taps $tap_count]
puts $report [format "%-28s %10d" "scan flip-flops" $swapped]
puts $report [format "%-28s %10s" "M9 straps, VDD and VSS" [join $mesh_strap_counts " and "]]
puts $report [format "%-28s %10d" "M6 to M9 supply stacks" $supply_stack_count]
puts $report [format "%-28s %10.3f um, pitch %.3f um, every %d, %d tracks" "reserved $reserved_layer origin" \
    $reserved_origin $reserved_pitch $reserved_every $reserved_count]
close $report

write_db  $out/floorplan.odb
write_def $out/floorplan.def
