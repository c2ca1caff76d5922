# ============================================================================
# pdn.tcl : power grid of the row partition
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps across them and M6 straps on
# top, which are the partition's supply pins.  Each strap pitch holds a VSS
# and a VDD strap.  The M6 pitch is set by the weight buffers: every M6 strap
# that crosses a buffer feeds its M5 straps, and at 6.4 um the buffers alone
# dropped 3 mV, near all of the partition's 3.5 mV share.
set core_strap_width   0.120
set core_strap_spacing 0.072
set core_strap_pitch   4.800
set core_strap_offset  0.600

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
    -pitch $core_strap_pitch -offset $core_strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.200 -offset 0.800 -snap_to_grid

# Row ends
# The weight buffers' clock buffers stand against the keep-outs, at the ends
# of row segments that the regular straps may reach only a few microns in.
# Every row end at a keep-out or at the core's east edge gets a strap pair of
# its own, unless a regular pair already stands within a micron on the row
# side, or so close that the two would touch.  The east edge is taken 0.2 um
# in, so that pdngen fits the pair.
# Offsets are to the centre of the first strap of a pair.
set pair_width    [expr {2 * $core_strap_width + $core_strap_spacing}]
set regular_first [expr {$core_left + $core_strap_offset - $core_strap_width / 2}]

set row_ends [list [expr {$core_right - 0.2}] east]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $weight_buffer} continue
    set box [$inst getBBox]
    lappend row_ends [expr {[$box xMin] / double($dbu) - [lindex $macro_halo 0]}] east
    lappend row_ends [expr {[$box xMax] / double($dbu) + [lindex $macro_halo 0]}] west
}

foreach {edge side} [lsort -unique -stride 2 -real -index 0 $row_ends] {
    if {$side eq "west"} {
        set start   [expr {$edge + 0.048}]
        set regular [expr {$regular_first + $core_strap_pitch * ceil(($edge - $regular_first) / $core_strap_pitch)}]
        set reach   [expr {$regular - $edge}]
    } else {
        set start   [expr {$edge - 0.048 - $pair_width}]
        set regular [expr {$regular_first + $core_strap_pitch * floor(($edge - $pair_width - $regular_first) / $core_strap_pitch)}]
        set reach   [expr {$edge - $regular - $pair_width}]
    }
    set nearest [expr {$regular_first + $core_strap_pitch * round(($start - $regular_first) / $core_strap_pitch)}]
    if {$start < $core_left || $reach < 1.0} continue
    if {abs($nearest - $start) < $pair_width + $core_strap_spacing} continue

    add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
        -pitch $core_strap_pitch -offset [expr {$start + $core_strap_width / 2 - $core_left}] \
        -number_of_straps 1 -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Weight buffers
# ----------------------------------------------------------------------------
# Their supply pins are eleven M4 bars a net across the whole macro, 96 nm
# tall.  Each buffer gets its own M5 straps, 0.216 um wide because only that
# width takes the kit's bar via (a 216 x 24 nm V4 cut, rated as eight), in
# VSS and VDD pairs at 1.2 um, with the middle pair astride the macro's
# centre.  They join every bar and every M6 strap that crosses the buffer.
# Each bar via holds one cut, so that its pad can be trimmed below.
# The grid has no halo: the buffers stand in abutting columns, and a halo let
# each buffer's grid cut the straps of the one below short of its top bar.
set buffer_strap_width   0.216
set buffer_strap_spacing 0.072
set buffer_strap_pitch   1.200

set buffer_width  [expr {[[[ord::get_db] findMaster $weight_buffer] getWidth] / double($dbu)}]
set buffer_offset [expr {fmod($buffer_width / 2 - ($buffer_strap_width + $buffer_strap_spacing) / 2,
                              $buffer_strap_pitch)}]

define_pdn_grid -name weight_buffers -voltage_domains CORE -macro -cells $weight_buffer -halo {0 0}
add_pdn_stripe -grid weight_buffers -layer M5 -width $buffer_strap_width \
    -spacing $buffer_strap_spacing -pitch $buffer_strap_pitch -offset $buffer_offset -snap_to_grid
add_pdn_connect -grid weight_buffers -layers {M4 M5} -max_rows 1
add_pdn_connect -grid weight_buffers -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bar via pads
# ----------------------------------------------------------------------------
# The grid's vias fill the 96 nm bar, and an M4 shape whose height is an even
# multiple of the 24 nm minimum width is illegal (M4.W.3).  Every such M4 pad
# loses one minimum width (96 to 72 nm), so it stays inside the bar, and the
# straps' via shapes are laid again from the trimmed vias.
set m4_minimum [expr {round(0.024 * $dbu)}]
set via_boxes  [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                dict lappend via_boxes [$box getBlockVia] [list $swire $box]
            }
        }
    }
}

set trimmed 0
dict for {via boxes} $via_boxes {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} continue
    set rows   [$params getNumCutRows]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]
                      + 2 * [$params getYBottomEnclosure]}]
    if {$height % $m4_minimum != 0 || ($height / $m4_minimum) % 2 != 0} continue
    set enclosure [expr {[$params getYBottomEnclosure] - $m4_minimum / 2}]
    if {$enclosure < 0} {
        error "bar via [$via getName]: no room to trim its $height nm M4 pad"
    }
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params

    foreach pair $boxes {
        lassign $pair swire box
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
    }
}
puts "bar via pads trimmed: $trimmed"
