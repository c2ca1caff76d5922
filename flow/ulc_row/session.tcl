# ============================================================================
# session.tcl : two-corner session for the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Open a stage
# ----------------------------------------------------------------------------
# Reads the slow and fast libraries as corners of their own, the database and
# the constraints.  Behind the tree the constraints are read with
# clock_tree_built set, so that the port budgets count from the mean clock
# arrival at the registers.
proc open_stage {database {tree_built 1}} {
    global signal_layers clock_layers

    define_corners slow fast
    foreach lib $::env(FLOW_LIBS)      { read_liberty -corner slow $lib }
    foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $database

    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} { set_propagated_clock [all_clocks] }

    source $::env(FLOW_RC)
    set_extraction_rules_file $::env(FLOW_RCX)
    set_dont_use $::env(FLOW_DONT_USE)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    pad_cells

    load_hooks
}

# The functional constraints hold the test ports by case analysis, which
# leaves the scan enable's tree without slew, so that no limit report or
# repair sees it.  Design rules are checked and repaired with them free.
proc with_test_ports_free {script} {
    set ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $ports
    set result [uplevel 1 $script]
    set_case_analysis 0 $ports
    return $result
}

# Settings and procedures of the layout tool's own, from the tool layer
proc load_hooks {} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        foreach hook $::env(FLOW_HOOKS) { uplevel #0 [list source $hook] }
    }
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Clock nets from the port through buffers, inverters and clock gates that
# drive no register or weight buffer clock pin.  The router counts a clock
# gate's clock pin as a leaf, so the nets into the gates are left out of its
# clock layers unless they are named.
proc clock_trunk_nets {port} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set seen  {}
    set trunks {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set leaf 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {$pin eq "CLK" || [[$inst getMaster] isBlock]} {
                set leaf 1
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

# Holds the clock trunks to the clock layers, through the tool layer's
# keep_net_layers where it has one
proc hold_clock_trunks {channel port layers} {
    set trunks [clock_trunk_nets $port]
    if {[info commands keep_net_layers] eq ""} {
        report_line $channel "clock trunks held to $layers" "none: no keep_net_layers"
        return
    }
    keep_net_layers $trunks $layers
    report_line $channel "clock trunks held to $layers" [llength $trunks]
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# The padding is not kept in the database, so every stage sets it again
# before its first legalization.
proc pad_cells {} {
    global padding_min_pins padding_sites
    set_placement_padding -masters [padded_masters $padding_min_pins] \
        -left $padding_sites -right $padding_sites
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Lines of the stage report, one value each, aligned
proc report_line {channel label value {unit ""}} {
    puts $channel [string trimright [format "%-28s %12s %s" $label $value $unit]]
}

# Setup and hold, worst and total negative slack at both corners
proc report_slack {channel {step ""}} {
    set prefix [expr {$step eq "" ? "" : "$step, "}]
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            set worst [sta::worst_slack -$side -scene $corner]
            set total [sta::total_negative_slack -$side -scene $corner]
            report_line $channel "$prefix$name wns $corner" [format %.1f $worst] ps
            report_line $channel "$prefix$name tns $corner" [format %.1f $total] ps
        }
    }
}

# Late clock arrival at every register and weight buffer clock pin, in ps
proc clock_arrivals {corner} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] $late
        }
    }
    return $found
}

# Register latency and its spread, the weight buffers against the mean
proc report_tree {channel} {
    global weight_buffer
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        dict for {pin late} [clock_arrivals $corner] {
            if {[string match */rclk $pin] || [string match */wclk $pin]} {
                lappend macros $late
            } else {
                lappend registers $late
            }
        }
        set low  [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        report_line $channel "register latency $corner" [format "%.1f-%.1f" $low $high] ps
        report_line $channel "register latency mean $corner" [format %.1f $mean] ps
        report_line $channel "register skew $corner" [format %.1f [expr {$high - $low}]] ps
        if {[llength $macros]} {
            report_line $channel "$weight_buffer clocks $corner" \
                [format "%+.1f/%+.1f" [expr {[tcl::mathfunc::min {*}$macros] - $mean}] [expr {[tcl::mathfunc::max {*}$macros] - $mean}]] \
                "ps from the mean"
        }
        with_output_to_variable text { report_clock_skew -clock clk -scenes $corner -digits 1 }
        if {[regexp {([-\d.]+)\s+setup skew} $text -> skew]} {
            report_line $channel "timer skew, gates in, $corner" $skew ps
        }
    }
}

# Instances, cell area and utilization over the core
proc report_area {channel} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set macro_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[$master getType] ne "CORE_SPACER"} { incr count }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) ** 2}]
    report_line $channel instances $count
    report_line $channel "cell area" [format %.1f $cell_area] um2
    report_line $channel "macro area" [format %.1f $macro_area] um2
    report_line $channel utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %
}

# Gcell edges and tracks over the capacity left by the layer adjustment,
# from the global router's congestion report.  They have free tracks, since
# the router stops on real overflow.
proc report_global_route {channel congestion} {
    set edges 0
    set tracks 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        foreach line [split [read $handle] \n] {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                incr edges
                incr tracks [expr {$usage - $capacity}]
            }
        }
        close $handle
    }
    report_line $channel "edges over adjusted capacity" $edges
    report_line $channel "tracks over adjusted capacity" $tracks
}

# Violations that the detailed router left, from its report
proc router_violations {drc} {
    set count 0
    set handle [open $drc]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}
