# ============================================================================
# floorplan.tcl : row partition floorplan, taps, scan swap, grid
# ============================================================================

set here [file dirname [info script]]
source $here/config.tcl
source $here/scan.tcl
source $here/session.tcl
set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
load_hooks
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core is sized on the scan netlist: each flip-flop counts with the area
# of its scan twin, and the taps are estimated from the rows they will fill.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set tap_area   [master_area [$db findMaster $tap_master]]

# A product whose height is set by the top's outline (core_rows) takes its
# width from the utilization; otherwise the aspect ratio sets both.
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area   [expr {($cell_area + $macro_area + $tap_estimate) / ($utilization / 100.0)}]
    if {[info exists core_rows]} {
        set core_height [expr {$row_height * $core_rows}]
        set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
    } else {
        set core_width  [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
        set core_height [expr {$row_height * round($aspect_ratio * $core_width / $row_height)}]
    }
    set rows        [expr {round($core_height / $row_height)}]
    set tap_estimate [expr {$rows * (2 + $core_width / $tap_distance) * $tap_area}]
}
puts [format "floorplan: scan netlist %.1f um2 of cells, %.1f um2 of macros, taps estimated %.1f um2;\
    at %s%%, a core of %.3f x %.3f um" $cell_area $macro_area $tap_estimate $utilization $core_width $core_height]

# A product's fixed core stands; the utilization above only checks it.
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Weight buffers
# ----------------------------------------------------------------------------
# Two facing columns with the lanes between them.  The LEF puts every signal
# pin on the macro's west edge, so the west column is mirrored (MY) to face
# east and the east column stays at R0 to face west.
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $weight_buffer} { lappend buffers [$inst getName] }
}
set buffers [lsort -dictionary $buffers]
if {![llength $buffers]} { error "floorplan: no $weight_buffer in the netlist" }

set master       [$db findMaster $weight_buffer]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set west_count   [expr {([llength $buffers] + 1) / 2}]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set column_bottom [expr {$core_y + $row_height * round(($core_height - $west_count * $macro_height) / 2 / $row_height)}]
set west_x $core_x
set east_x [expr {$core_x + $site_width * round(($macro_width + $lane_share * ($core_width - 2 * $macro_width)) / $site_width)}]

set index 0
foreach name $buffers {
    set column [expr {$index < $west_count ? "west" : "east"}]
    set slot   [expr {$index < $west_count ? $index : $index - $west_count}]
    set x      [expr {$column eq "west" ? $west_x : $east_x}]
    set y      [expr {$column_bottom + $slot * $macro_height}]

    # Placed without -exact, so that the macro is moved the few nm that put
    # its M4 pins on the M4 tracks; off the tracks the router finds no access
    # to any of them.
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$column eq "west" ? "MY" : "R0"}]
    incr index
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }

foreach {group region} [list fbc_* $pin_region_fbc psum_* $pin_region_psum] {
    lassign $region low high
    set_io_pin_constraint -pin_names [port_names $group] \
        -region $pin_edge:[format %.3f [expr {$low * $die_height}]]-[format %.3f [expr {$high * $die_height}]]
}
set others [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[string match fbc_* $name] || [string match psum_* $name]} continue
    set name
}]
set_io_pin_constraint -pin_names $others -region $pin_edge:*
place_pins -hor_layers $pin_layer -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude [expr {$pin_edge eq "right" ? "left" : "right"}]:*

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
set swapped [scan_swap $scan_enable $tie_low_master]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $here/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set std_area 0.0
set tap_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set std_area [expr {$std_area + [master_area $master]}]
        if {[$master getName] eq $tap_master} { incr tap_count }
    }
}
set core_um2 [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
set report [open $out/floorplan.rpt w]
puts $report [format "%-24s %12.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %12.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-24s %12.1f um2" "standard cells and taps" $std_area]
puts $report [format "%-24s %12.1f um2" macros $macro_area]
puts $report [format "%-24s %12d" taps $tap_count]
puts $report [format "%-24s %12d" "scan flip-flops" $swapped]
puts $report [format "%-24s %12.2f %%" utilization [expr {100.0 * ($std_area + $macro_area) / $core_um2}]]
close $report

write_db  $out/floorplan.odb
write_def $out/floorplan.def
