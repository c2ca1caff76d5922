# ============================================================================
# fullrange.tcl : OPTIONS.FULL_RANGE from the top's spare cells, metal only
# ============================================================================

# Release 1.3 on the routed release 1.2 top.  The register, its next-state
# logic, its read-back and the gate at each half's bit 15 are spare cells of
# release 1.2, named in eco/fullrange_spares.txt.  Their tie connections are
# cut and they are joined to nets found by their function.  No cell is
# added, removed, resized or moved; only the changed nets are routed, with
# every other wire held.  With FULLRANGE_PROBE=1 the stage stops before
# routing and times the candidate on the start database with the changed
# nets' wires estimated from a global route.

set flow [file normalize [file dirname [info script]]/../flow/ulc]
source $flow/config.tcl
source $flow/config_route.tcl
source $flow/clock.tcl
source $flow/../ulc_row/padding.tcl
source $flow/../ulc_row/session.tcl
set out $::env(FLOW_OUT)
file mkdir $out
set probe [expr {[info exists ::env(FULLRANGE_PROBE)] && $::env(FULLRANGE_PROBE)}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Spare cells used, each with the net that its output drives
set spare_list $::env(FULLRANGE_SPARES)

# Logic, by the net that each spare drives: its input pins and their nets.
# Names in capitals are start nets, found below by their function; the
# others are outputs of spares of this list.
#
#   FULL_RANGE next state = LOAD ? VALUE : FULL_RANGE, with
#   LOAD  = write to 0x06 | ~core_rst_n   (fullrange_load)
#   VALUE = wdata[0] & core_rst_n         (fullrange_value_n is its inverse)
# The flip-flop's QN gives ~FULL_RANGE, so the AOI22 that drives D is fed
# with the inverse of VALUE and ~FULL_RANGE.
set spare_logic {
    fullrange_page_n    {A ADDR_7_4_ZERO     B ADDR_3_N}
    fullrange_write_n   {A WRITE             B ADDR_2_0_SIX}
    fullrange_load      {A1 fullrange_page_n A2 fullrange_write_n B CORE_RST_N}
    fullrange_hold      {A fullrange_load}
    fullrange_value_n   {A WDATA_0           B CORE_RST_N}
    fullrange_d         {A1 fullrange_load   A2 fullrange_value_n B1 fullrange_hold B2 fullrange_q_n}
    fullrange_q_n       {D fullrange_d       CLK CLOCK_LEAF}
    fullrange           {A fullrange_q_n}
    fullrange_read_n    {A fullrange         B ADDR_2_0_SIX}
    fullrange_rdata_0_n {A RDATA_0}
    fullrange_rdata_0   {A1 fullrange_page_n A2 fullrange_read_n B fullrange_rdata_0_n}
    fullrange_south     {A fullrange}
    fullrange_i_d15_n   {A I_D15}
    fullrange_i_d15     {A fullrange_i_d15_n B fullrange_south}
    fullrange_q_d15_n   {A Q_D15}
    fullrange_q_d15     {A fullrange_q_d15_n B fullrange_south}
}

# Start pins that move to a new net: the read data bit 0 into its capture
# register's cell (found below), and pin C of each half's release 1.1
# any_high gate, whose bit 15 is held low while FULL_RANGE is 1.
set rewired_pins {
    symsat_i_any_high/C fullrange_i_d15
    symsat_q_any_high/C fullrange_q_d15
}

# Start nets by function: the variables (register outputs by instance name,
# input ports by name) and the function as a Tcl expression of them.  The
# register names are those of the RTL; the read multiplexer's decode nets
# are reused.
set net_functions {
    ADDR_7_4_ZERO {{a4 u_reg_port.addr_q[4] a5 u_reg_port.addr_q[5] a6 u_reg_port.addr_q[6] a7 u_reg_port.addr_q[7]}
                   {!$a4 && !$a5 && !$a6 && !$a7}}
    ADDR_3_N      {{a3 u_reg_port.addr_q[3]} {!$a3}}
    ADDR_2_0_SIX  {{a0 u_reg_port.addr_q[0] a1 u_reg_port.addr_q[1] a2 u_reg_port.addr_q[2]}
                   {$a2 && $a1 && !$a0}}
    WRITE         {{request u_reg_port.u_request_sync.q acknowledge u_reg_port.cross_acknowledge
                    second u_core_reset.second scan_mode scan_mode register_core u_register_reset_core.q
                    write u_reg_port.write_q}
                   {$request && !$acknowledge && ($second || $scan_mode) && $register_core && $write}}
    CORE_RST_N    {{second u_core_reset.second scan_mode scan_mode} {$second || $scan_mode}}
    WDATA_0       {{w0 u_reg_port.wdata_q[0]} {$w0}}
}

# Depth of the cones searched for those nets, in cells: forward from the
# registers, and back to the variables (an input port's buffers count)
set function_depth 6
set cone_depth     12

# The changed nets are routed on these layers alone, so that the ECO
# changes as few masks as it can: M1 and V1 at the pins, M2 to M4 and their
# vias between.
set eco_layers M2-M4

# Layer registers of I and Q, for the timing figures
set layer_register {^u_gain\.lay_data\[(\d+)\]}
set timed_bits     {0 15 16 31}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set report [open $out/[expr {$probe ? "probe" : "eco"}].rpt w]
hold_top_trunks $report

extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
report_slack $report "1.2"

# Instance names without the escapes of the database
proc plain {name} { return [string map {\\ ""} $name] }

# Register instances by their RTL name (the synthesized suffix after $ aside)
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "fullrange: no register $name" }
    return [dict get $::registers $name]
}

# Layer register endpoints, for the figures before and after
set endpoints {}
foreach bit $timed_bits {
    set found {}
    dict for {name inst} $registers {
        if {[regexp $layer_register $name -> b] && $b == $bit} { lappend found [$inst getName]/D }
    }
    if {[llength $found] != 1} { error "fullrange: layer register bit $bit found [llength $found] times" }
    lappend endpoints $found
}

# Slacks at the layer registers, through the gate site and of the new
# register, before and after the ECO and in the probe
proc path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc report_probe {channel step} {
    foreach bit $::timed_bits pin $::endpoints {
        set setup [path_slack -to [get_pins $pin] -path_delay max -scene slow]
        set hold  [path_slack -to [get_pins $pin] -path_delay min -scene fast]
        report_line $channel "$step, bit $bit setup slow / hold fast" "$setup / $hold" ps
    }
    foreach gate {symsat_i_any_high symsat_q_any_high} {
        report_line $channel "$step, through $gate/C" [path_slack -through [get_pins $gate/C] -path_delay max -scene slow] ps
    }
    set flop [[lindex [dict get $::spares fullrange_q_n] 0] getName]
    foreach {side corner} {max slow min fast} {
        set into [path_slack -to [get_pins $flop/D] -path_delay $side -scene $corner]
        set from [path_slack -from [get_pins $flop/CLK] -path_delay $side -scene $corner]
        report_line $channel "$step, FULL_RANGE $side $corner into / from" "$into / $from" ps
    }
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every cell's master, place and orientation, and every net's wire, so that
# the stage can show that only the changed nets moved
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc wire_signature {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}
set start_cells [cell_state]
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] [wire_signature $net] }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# instance, net and role by line; every one must be a spare whose inputs are
# all on its cluster's tie net and whose output is open.
set spares {}
set handle [open $spare_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(spare_c(\d+)_\w+)\s+(\w+)\s+\S} $line -> name cluster net]} {
        error "fullrange: cannot read spare list line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "fullrange: no spare $name" }
    set tie "spare_c${cluster}_tie_low"
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getNet] getName] ne $tie} {
            error "fullrange: spare $name pin [[$term getMTerm] getName] is not on $tie"
        }
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            error "fullrange: spare $name output is not open"
        }
    }
    dict set spares $net [list $inst $tie]
}
close $handle
foreach net [dict keys $spare_logic] {
    if {![dict exists $spares $net]} { error "fullrange: the spare list names no spare for $net" }
}
if {[dict size $spares] != [dict size $spare_logic]} { error "fullrange: the spare list names nets that the logic does not use" }

# The start's figures, the new register's still tied (none)
report_probe $report "1.2"

proc spare_centre {net} {
    set box [[lindex [dict get $::spares $net] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Start nets by function
# ----------------------------------------------------------------------------
# Truth tables are integers of 2^n bits over n variables.  A net's table
# follows from its driver's Liberty function; a register output is its
# variable (QN its inverse), an input port its variable.  A cone that meets
# any other register, port or cell without a function has no table.
proc lib_function {master pin} {
    global lib_functions
    set key $master/$pin
    if {![info exists lib_functions($key)]} {
        set port [lindex [get_lib_pins */$master/$pin] 0]
        set lib_functions($key) [expr {$port eq "" ? "" : [get_property $port function]}]
    }
    return $lib_functions($key)
}

proc net_table {net depth} {
    global table_memo leaf_tables table_mask
    set name [$net getName]/$depth
    if {[info exists table_memo($name)]} { return $table_memo($name) }
    set result ""
    foreach bterm [$net getBTerms] {
        if {[dict exists $leaf_tables port:[$bterm getName]]} { set result [dict get $leaf_tables port:[$bterm getName]] }
    }
    if {$result eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            set key    [lindex [split [plain [$inst getName]] \$] 0]
            if {[[$inst getMaster] isSequential]} {
                if {[dict exists $leaf_tables reg:$key]} {
                    set table [dict get $leaf_tables reg:$key]
                    set result [expr {$pin eq "QN" ? (~$table & $table_mask) : $table}]
                }
                break
            }
            if {$depth <= 0} break
            set function [lib_function $master $pin]
            if {$function eq ""} break
            set values {}
            set ok 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set in_net [$input getNet]
                if {$in_net eq "NULL"} { set ok 0; break }
                set table [net_table $in_net [expr {$depth - 1}]]
                if {$table eq ""} { set ok 0; break }
                dict set values [[$input getMTerm] getName] $table
            }
            if {!$ok} break
            set formula [string map {! ~ * & + |} $function]
            set formula [regsub -all {\m([A-Za-z_]\w*)\M} $formula {[dict get $values \1]}]
            set result [expr "([subst $formula]) & $table_mask"]
            break
        }
    }
    set table_memo($name) $result
    return $result
}

# Nets of the given function, searched forward from its registers' outputs
proc nets_of_function {variables formula depth} {
    global leaf_tables table_memo table_mask
    array unset table_memo
    set block [ord::get_db_block]
    set count [expr {[llength $variables] / 2}]
    set rows  [expr {1 << $count}]
    set table_mask [expr {(1 << $rows) - 1}]
    set leaf_tables {}
    set start {}
    set index 0
    foreach {var source} $variables {
        set table 0
        for {set row 0} {$row < $rows} {incr row} {
            if {($row >> $index) & 1} { set table [expr {$table | (1 << $row)}] }
        }
        set bterm [$block findBTerm $source]
        if {$bterm ne "NULL"} {
            dict set leaf_tables port:$source $table
        } else {
            dict set leaf_tables reg:$source $table
            foreach term [[register $source] getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend start [$term getNet] }
            }
        }
        incr index
    }
    # Target table
    set target 0
    for {set row 0} {$row < $rows} {incr row} {
        set index 0
        foreach {var source} $variables { set $var [expr {($row >> $index) & 1}]; incr index }
        if [expr $formula] { set target [expr {$target | (1 << $row)}] }
    }
    # Forward search through cells with a function
    set seen {}
    set frontier $start
    set found {}
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[net_table $net $::cone_depth] eq $target} { lappend found $net }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$inst getMaster] isSequential]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The net's driver distance to a point, in database units
proc driver_distance {net x y} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set box [[$term getInst] getBBox]
            return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
    return 1e12
}

# Highest routing level of a net's wire, vias by their upper layer
proc wire_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Each start net of the logic: of the nets with its function whose driver
# lies within the reach of the first spare that reads it, the one whose
# wire keeps to the lowest layers (its old wire goes when it is routed
# anew, so that a net held below M5 leaves the upper masks alone), and of
# those the nearest; the nearest of all where none lies within reach.
set start_reach 30.0
set start_by_name {}
dict for {name spec} $net_functions {
    lassign $spec variables formula
    set found [nets_of_function $variables $formula $function_depth]
    if {![llength $found]} { error "fullrange: no net has the function of $name" }
    set reader ""
    dict for {net pins} $spare_logic {
        if {$name in [dict values $pins]} { set reader $net; break }
    }
    lassign [spare_centre $reader] x y
    set ranked [lsort -real -index 1 [lmap net $found { list $net [driver_distance $net $x $y] [wire_top_level $net] }]]
    set near [lmap entry $ranked { expr {[lindex $entry 1] <= $start_reach * $dbu ? $entry : [continue]} }]
    set best [lindex [expr {[llength $near] ? [lsort -integer -index 2 $near] : $ranked}] 0]
    lassign $best net distance level
    dict set start_by_name $name $net
    report_line $report "net $name" "[$net getName] (of [llength $found]), [format %.1f [expr {$distance / double($dbu)}]] um, wire to M$level"
}

# The register file's clock leaf nearest to the flip-flop
lassign [spare_centre fullrange_q_n] x y
set leaves {}
dict for {name inst} $registers {
    if {![string match u_reg_file.* $name]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict set leaves [$net getName] $net }
}
if {![dict size $leaves]} { error "fullrange: no clock leaf of u_reg_file" }
set leaf [lindex [lsort -real -index 1 [lmap net [dict values $leaves] { list $net [driver_distance $net $x $y] }]] 0 0]
dict set start_by_name CLOCK_LEAF $leaf
report_line $report "net CLOCK_LEAF" "[$leaf getName] (of [dict size $leaves])"

# Read data bit 0: the input of the capture register's next-state cell
# whose cone holds CTRL.ENABLE, the register that bit 0 reads at 0x01
proc cone_holds {net register depth} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {$inst eq $register} { return 1 }
        if {[[$inst getMaster] isSequential] || $depth <= 0} { return 0 }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                && [cone_holds [$input getNet] $register [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}
set capture [[register u_reg_port.access_rdata_q[0]] findITerm D]
set capture_cell ""
foreach term [[$capture getNet] getITerms] {
    if {[$term isOutputSignal]} { set capture_cell [$term getInst] }
}
if {$capture_cell eq ""} { error "fullrange: the read data capture has no next-state cell" }
set read_pins {}
foreach term [$capture_cell getITerms] {
    if {[$term isInputSignal] && [cone_holds [$term getNet] [register u_reg_file.enable] $function_depth]} {
        lappend read_pins $term
    }
}
if {[llength $read_pins] != 1} { error "fullrange: [llength $read_pins] inputs of the capture cell read CTRL.ENABLE" }
set read_pin [lindex $read_pins 0]
dict set start_by_name RDATA_0 [$read_pin getNet]
lappend rewired_pins [$capture_cell getName]/[[$read_pin getMTerm] getName] fullrange_rdata_0
report_line $report "net RDATA_0" "[[$read_pin getNet] getName] into [$capture_cell getName]"

# Bit 15 of each half: the net on the any_high gate's pin C
foreach {half gate} {I_D15 symsat_i_any_high Q_D15 symsat_q_any_high} {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { error "fullrange: no gate $gate" }
    dict set start_by_name $half [[$inst findITerm C] getNet]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# From here the global router follows every change.  The probe first
# times the start with every net estimated from the global route.
global_route -start_incremental
if {$probe} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_probe $report "1.2, global route"
    global_route -start_incremental
}

set changed {}
proc changed {net} { dict set ::changed [$net getName] $net }

# New nets on the spares' outputs
dict for {name entry} $spares {
    lassign $entry inst tie
    if {[$block findNet $name] ne "NULL"} { error "fullrange: net $name exists" }
    set net [odb::dbNet_create $block $name]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { $term connect $net }
    }
    changed $net
}

# Inputs: off the tie net, onto the logic's nets
dict for {name pins} $spare_logic {
    lassign [dict get $spares $name] inst tie
    changed [$block findNet $tie]
    dict for {pin source} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "fullrange: [$inst getName] has no pin $pin" }
        set net [expr {[dict exists $start_by_name $source] ? [dict get $start_by_name $source] : [$block findNet $source]}]
        $term disconnect
        $term connect $net
        changed $net
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getNet] getName] eq $tie} {
            error "fullrange: [$inst getName] pin [[$term getMTerm] getName] is still tied"
        }
    }
}

# Start pins onto new nets
foreach {pin name} $rewired_pins {
    lassign [split $pin /] cell pin_name
    set term [[$block findInst $cell] findITerm $pin_name]
    changed [$term getNet]
    $term disconnect
    $term connect [$block findNet $name]
    report_line $report "rewired $pin" $name
}
set spare_cells [lmap entry [dict values $spares] { lindex $entry 0 }]
report_line $report "spares used" [llength $spare_cells]

# ----------------------------------------------------------------------------
# Probe: the candidate with estimated wires
# ----------------------------------------------------------------------------
# The changed nets are routed globally and every net is estimated from the
# global route; the same estimate of the start gives the change.
if {$probe} {
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_probe $report "candidate, global route"
    close $report
    exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The changed nets (start nets that gained or lost a pin, the used clusters'
# tie nets and the new nets) are routed anew; every other wire is held.
set layers_before {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set listing [open $out/eco_nets.rpt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
report_line $report "nets routed anew" [dict size $changed]

if {[info commands keep_net_layers] eq ""} { error "fullrange: no keep_net_layers to hold the changed nets to $eco_layers" }
keep_net_layers [lmap name [dict keys $changed] { $block findNet $name }] $eco_layers
report_line $report "changed nets held to" $eco_layers

set wire_types {}
dict for {name signature} $start_nets {
    if {[dict exists $changed $name]} continue
    set net [$block findNet $name]
    dict set wire_types $name [$net getWireType]
    $net setWireType FIXED
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/eco_drc.rpt
dict for {name type} $wire_types { [$block findNet $name] setWireType $type }

# Every other net keeps its wire, and every cell its master and place.
set moved {}
dict for {name signature} $start_nets {
    if {[dict exists $changed $name]} continue
    if {[wire_signature [$block findNet $name]] ne $signature} { lappend moved $name }
}
report_line $report "other nets rerouted" [llength $moved]
if {[llength $moved]} { error "fullrange: the router moved [llength $moved] other nets: [lrange $moved 0 9]" }
set cells_now [cell_state]
set cell_changes 0
dict for {name state} $start_cells {
    if {![dict exists $cells_now $name] || [dict get $cells_now $name] ne $state} { incr cell_changes }
}
incr cell_changes [expr {[dict size $cells_now] - [dict size $start_cells]}]
report_line $report "cells changed" $cell_changes
if {$cell_changes} { error "fullrange: $cell_changes cells were added, removed, resized or moved" }
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "fullrange: net $name has no wire" }
}
set antenna_violations [check_antennas -report_file $out/eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# No repair is scripted (it would add cells): setup below zero at either
# corner, or hold below the margin kept for timing across the hierarchy,
# stops the stage.
write_db $out/eco_routed.odb
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
set lead [partition_lead $report "after the ECO"]
set flat_hold_margin [expr {$eco_hold_margin + max(0.0, $lead)}]
set misses 0
foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0} { incr misses }
    if {[sta::worst_slack -min -scene $corner] < $flat_hold_margin} { incr misses }
}
report_line $report "corners that missed" $misses
if {$misses} { error "fullrange: timing missed after the ECO; no repair is scripted" }

write_db  $out/eco.odb
write_def $out/eco.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set flop [[lindex [dict get $spares fullrange_q_n] 0] getName]
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -format full_clock_expanded > $out/eco_hold_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -to [get_pins $flop/D] -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_register_in_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -from [get_pins $flop/CLK] -fields {slew cap fanout} \
        -format full_clock_expanded > $out/eco_register_out_$corner.rpt
}
report_probe $report "1.3"
report_slack     $report "1.3"
report_area      $report
report_line      $report "router violations" [router_violations $out/eco_drc.rpt]
report_line      $report "antenna violations" $antenna_violations
close $report
