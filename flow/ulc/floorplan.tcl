# ============================================================================
# floorplan.tcl : top-level outline, partitions, banks, pins, grid
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/tracks.tcl
source $here/../ulc_row/scan.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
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
# number of rows so that the north partitions start on a row.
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
foreach {name corner orientation} $partitions {
    if {[$block findInst $name] eq "NULL"} { error "floorplan: no partition $name" }
    lassign [split $corner -] vertical horizontal
    set x [expr {$horizontal eq "west" ? 0.0 : $die_width - $partition_width}]
    set y [expr {$vertical eq "south" ? 0.0 : $die_height - $partition_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank is its wide RAM over its narrow RAM, centred on the die's height.
set wide_master   [$db findMaster $bank_wide]
set narrow_master [$db findMaster $bank_narrow]
set bank_width    [microns [$wide_master getWidth]]
set narrow_height [microns [$narrow_master getHeight]]
set bank_height   [expr {$narrow_height + [microns [$wide_master getHeight]]}]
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
    foreach {part y} [list u_narrow $bank_bottom u_wide [expr {$bank_bottom + $narrow_height}]] {
        set name $prefix.$part
        if {[$block findInst $name] eq "NULL"} { error "floorplan: no bank RAM $name" }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}
set centre_strip [expr {[dict get $bank_x 2] - [dict get $bank_x 1] - $bank_width}]
if {$centre_strip < $bank_channel} {
    error "floorplan: the centre strip is only [format %.2f $centre_strip] um wide"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins within the spine, west and east pins within the
# downlink channel
set spans [dict create \
    top    [list $spine_west $spine_east] \
    bottom [list $spine_west $spine_east] \
    left   [list $partition_height [expr {$die_height - $partition_height}]] \
    right  [list $partition_height [expr {$die_height - $partition_height}]]]
set placed {}
foreach {edge patterns} $pin_groups {
    set names [lsort -unique [lmap port [get_ports $patterns] { get_full_name $port }]]
    lassign [dict get $spans $edge] low high
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
    lappend placed {*}$names
}
set loose [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $placed} continue
    set name
}]
if {[llength $loose]} { error "floorplan: ports on no edge: $loose" }
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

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

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $here/pdn.tcl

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
puts $report [format "%-28s %10.3f to %.3f um" "bank stack" $bank_bottom [expr {$bank_bottom + $bank_height}]]
puts $report [format "%-28s %10.1f um2" "standard cells and taps" $std_area]
puts $report [format "%-28s %10.1f um2" "macros and partitions" $macro_area]
puts $report [format "%-28s %10d" taps $tap_count]
puts $report [format "%-28s %10d" "scan flip-flops" $swapped]
puts $report [format "%-28s %10d" "M6 to M9 supply stacks" $supply_stack_count]
puts $report [format "%-28s %10.3f um, pitch %.3f um, every %d, %d tracks" "reserved $reserved_layer origin" \
    $reserved_origin $reserved_pitch $reserved_every $reserved_count]
close $report

write_db  $out/floorplan.odb
write_def $out/floorplan.def
