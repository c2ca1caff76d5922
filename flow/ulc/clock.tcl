# ============================================================================
# clock.tcl : top-level clock trunks and tree figures
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Clock nets from the ports through buffers, inverters and clock gates.  A
# net is a leaf when it reaches a flip-flop or factor bank clock pin; a
# partition's clk pin is no leaf, so the nets to the partitions are trunks.
proc top_clock_trunks {ports} {
    global partition
    set block [ord::get_db_block]
    set queue [lmap port $ports { [$block findBTerm $port] getNet }]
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
            set master [$inst getMaster]
            set name   [$master getName]
            set pin    [[$term getMTerm] getName]
            if {[regexp {^(BUF|INV)} $name] || ([regexp {^ICG} $name] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[$master isBlock] && $name eq $partition} {
                continue
            } elseif {[string equal -nocase $pin clk]} {
                set leaf 1
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

# Holds the top's clock trunks to the clock layers, through the tool layer's
# keep_net_layers where it has one
proc hold_top_trunks {channel} {
    global clock_ports clock_layers
    set trunks [top_clock_trunks $clock_ports]
    if {[info commands keep_net_layers] eq ""} {
        report_line $channel "clock trunks held to $clock_layers" "none: no keep_net_layers"
        return
    }
    keep_net_layers $trunks $clock_layers
    report_line $channel "clock trunks held to $clock_layers" [llength $trunks]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Late clock arrival at a pin in a corner, in ps
proc late_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return $late }
    return ""
}

# Register latency and spread of each clock, the banks and the partitions'
# clk pins against the core clock's register mean.  A partition's registers
# follow its pin by the clock tree delay that its view gives.
proc report_top_tree {channel} {
    global partition bank_wide bank_narrow bank_clock_pin
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        foreach clock {clk dl_clk reg_clk} {
            set registers {}
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
                set cell [get_cells -of_objects $pin]
                if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
                set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
                if {$master in [list $partition $bank_wide $bank_narrow]} continue
                set late [late_arrival $pin $corner]
                if {$late ne ""} { lappend registers $late }
            }
            if {![llength $registers]} continue
            set low  [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            report_line $channel "$clock register latency $corner" [format "%.1f-%.1f" $low $high] ps
            report_line $channel "$clock register skew $corner" [format %.1f [expr {$high - $low}]] ps
            if {$clock eq "clk"} { set core_mean [mean $registers] }
        }
        report_line $channel "clk register mean $corner" [format %.1f $core_mean] ps

        set banks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni [list $bank_wide $bank_narrow]} continue
            set late [late_arrival [get_pins [$inst getName]/$bank_clock_pin] $corner]
            if {$late ne ""} { lappend banks [expr {$late - $core_mean}] }
        }
        if {[llength $banks]} {
            report_line $channel "bank clocks $corner" \
                [format "%+.1f/%+.1f" [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]] "ps from the mean"
        }

        foreach inst [lsort [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $partition} continue
            $inst getName
        }]] {
            set late [late_arrival [get_pins $inst/clk] $corner]
            report_line $channel "$inst clk pin $corner" [format %.1f $late] ps
        }
        with_output_to_variable text { report_clock_latency -clock clk -scenes $corner -include_internal_latency -digits 1 }
        if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
            report_line $channel "clk latency with partitions $corner" "$early-$late" ps
            report_line $channel "clk skew with partitions $corner" $skew ps
        }
    }
}

# Paths from the partitions' psum_ pins into the four-way adder
proc report_psum {out stage} {
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -through [get_pins u_row*/psum_*] -group_path_count 5 \
            -fields {slew cap fanout} -format full_clock_expanded > $out/${stage}_psum_$corner.rpt
    }
}

proc report_psum_slack {channel} {
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay max -through [get_pins u_row*/psum_*] -scenes $corner] 0]
        if {$path eq ""} continue
        report_line $channel "psum setup wns $corner" [format %.1f [get_property $path slack]] ps
    }
}
