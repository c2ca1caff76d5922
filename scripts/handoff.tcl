# ============================================================================
# handoff.tcl : hand-off constraints and netlist check of one level
# ============================================================================

set top    $::env(FLOW_TOP)
set out    $::env(HANDOFF_OUT)
set mode   $::env(HANDOFF_MODE)
set step   $::env(HANDOFF_STEP)
set here   [file dirname [info script]]
source $here/../flow/$top/config.tcl
source $here/../flow/$top/config_route.tcl
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(FLOW_LIBS)      { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOW_INPUT)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The write step reads the level's own constraints behind the clock tree, so
# that each port budget is referred to the register nearest the mean clock
# arrival, and writes them out resolved.  The verify step reads that file
# alone; both report the same slacks when nothing was lost on the way.
set sdc $out/${top}_$mode.sdc
if {$step eq "write"} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $sdc
} elseif {$step eq "verify"} {
    read_sdc $sdc
} else {
    error "handoff: unknown step $step"
}

# Worst and total slack, and the worst slack of every endpoint
set report    [open $::env(HANDOFF_REPORT) w]
set endpoints [file rootname $::env(HANDOFF_REPORT)]_endpoints.rpt
file delete $endpoints
foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        puts $report [format "%-6s %-5s %-4s wns %10.1f ps  tns %10.1f ps" $mode $name $corner \
            [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
        report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -format end >> $endpoints
    }
}
close $report

if {$step ne "write" || $mode ne "func"} { exit }

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# Only the top reserves tracks.  The grid is read again from the database
# and must agree with the properties of the abstract beside it.
if {[info exists reserved_layer]} {
    source $here/../flow/$top/abstract.tcl
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [reserved_grid $reserved_layer $reserved_every] origin spacing pitch
    set origin_um [format %.3f [expr {$origin / double($dbu)}]]
    set step_um   [format %.3f [expr {$spacing / double($dbu)}]]
    # Counted on the router's grid, which keeps no track within half a wire
    # of the die's edge
    set grid      [$block findTrackGrid [[[ord::get_db] getTech] findLayer $reserved_layer]]
    set count     [expr {([llength [$grid getGridX]] + $reserved_every - 1) / $reserved_every}]

    set source [open $::env(HANDOFF_LEF)]
    set lef [read $source]
    close $source
    if {$count != [reserved_count $reserved_layer $reserved_every]} {
        error "handoff: the router's grid holds $count reserved tracks, the die [reserved_count $reserved_layer $reserved_every]"
    }
    foreach {property value} [list reservedTrackLayer "\"$reserved_layer\"" \
                                   reservedTrackOrigin $origin_um reservedTrackPitch $step_um \
                                   reservedTrackCount $count] {
        set found none
        regexp "PROPERTY $property (\\S+) ;" $lef -> found
        if {$found ne $value} {
            error "handoff: abstract $::env(HANDOFF_LEF) gives $property $found, the database $value"
        }
    }

    set sink [open $out/${top}_reserved_tracks.txt w]
    puts $sink "$top: reserved $reserved_layer tracks, left free for the chip's wires"
    puts $sink ""
    puts $sink [format "%-24s %s" layer $reserved_layer]
    puts $sink [format "%-24s %s" direction vertical]
    puts $sink [format "%-24s %s um from the lower-left corner" origin $origin_um]
    puts $sink [format "%-24s %s um (every %d tracks of %.3f um)" pitch $step_um $reserved_every [expr {$pitch / double($dbu)}]]
    puts $sink [format "%-24s %d (k = 0 to %d)" tracks $count [expr {$count - 1}]]
    puts $sink [format "%-24s x = %s + k * %s um, full height" "centre lines" $origin_um $step_um]
    set die  [$block getDieArea]
    set edge [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set last [expr {$origin_um + ($count - 1) * $step_um}]
    set m7   [[ord::get_db_tech] findLayer $reserved_layer]
    set clear [expr {([$m7 getWidth] / 2 + [$m7 getSpacing]) / double($dbu)}]
    puts $sink [format "%-24s last reserved line x = %.3f um; M7 from x = %.3f um to the edge at %.3f um is blocked" \
        "east edge" $last [expr {$last + $clear}] $edge]
    puts $sink [format "%-24s reservedTrackLayer, reservedTrackOrigin, reservedTrackPitch, reservedTrackCount" "abstract properties"]
    close $sink
}

# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------
# The hand-off netlist is the finish stage's, written without the physical
# masters.  None of their cells may touch a signal net, or the list has
# caught a logic cell that the netlist then lacks.
set physical_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $physical_masters {
        if {[string match $pattern $master]} { set physical 1 }
    }
    if {!$physical} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            error "handoff: [$inst getName] ($master) drives or reads net [[$term getNet] getName]"
        }
    }
    incr physical_cells
}

set report [open [file dirname $::env(HANDOFF_REPORT)]/netlist.rpt w]
puts $report [format "%-24s %d" "physical cells, no signal" $physical_cells]
close $report
