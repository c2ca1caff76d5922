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

# Clock buffers fed by a trunk stand in rows side by side, where the router
# joins two of their inputs under one drop from M5 and runs M4 between them.
# Padding keeps their pins that far apart that each gets its own drop.
proc pad_trunk_buffers {channel sites} {
    global clock_ports
    set buffers {}
    foreach net [top_clock_trunks $clock_ports] {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
        }
    }
    set buffers [lsort -unique $buffers]
    if {![llength $buffers]} { error "no clock buffer on a trunk" }
    set_placement_padding -instances [get_cells $buffers] -left $sites -right $sites
    report_line $channel "trunk buffers padded" [llength $buffers]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Early and late clock arrival of a rising edge at a pin in a corner, in ps,
# or nothing where no clock arrives
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}

proc late_arrival {pin corner} { lindex [clock_arrival $pin $corner] 1 }

# Midway between early and late, as the port budgets take it
proc mid_arrival {pin corner} {
    set arrival [clock_arrival $pin $corner]
    if {![llength $arrival]} { return "" }
    expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

# Clock pins of the top's own registers of a clock: flip-flops, with the
# clock gates, factor banks and partitions left out
proc top_register_pins {clock} {
    global partition bank_wide bank_narrow
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        if {$master in [list $partition $bank_wide $bank_narrow]} continue
        lappend pins $pin
    }
    return $pins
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
            foreach pin [top_register_pins $clock] {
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

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------
# Linear interpolation in a Liberty table row, held at its ends
proc table_value {index values at} {
    if {$at <= [lindex $index 0]} { return [lindex $values 0] }
    for {set point 1} {$point < [llength $index]} {incr point} {
        set low  [lindex $index [expr {$point - 1}]]
        set high [lindex $index $point]
        if {$at <= $high} {
            set share [expr {($at - $low) / ($high - $low)}]
            set left  [lindex $values [expr {$point - 1}]]
            return [expr {$left + $share * ([lindex $values $point] - $left)}]
        }
    }
    return [lindex $values end]
}

# Mean register latency behind a partition's clk pin at a clock slew, in ps:
# midway between the earliest and latest register of its view, which are the
# min and max clock tree paths of the clk pin's rising edge.
proc view_tree_latency {library slew} {
    set source [open $library]
    set text   [read $source]
    close $source
    set paths {}
    foreach kind {min max} {
        set table [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $table $text -> template values]} {
            error "balance: no ${kind}_clock_tree_path in $library"
        }
        set header [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $header $text -> index]} {
            error "balance: no table template $template in $library"
        }
        lappend paths [table_value [split $index ,] [split $values ,] $slew]
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Port registers' mean against the view's midpoint, in ps, as written beside
# the view.  The top balances and leads by the port registers, so that useful
# skew on an inner register of the partition leaves the boundary in place.
proc view_port_offset {library} {
    set path [file rootname $library]_ports.txt
    if {![file isfile $path]} { error "balance: no port register figures $path" }
    set source [open $path]
    set text   [read $source]
    close $source
    if {![regexp -line {^port_register_offset_ps ([-\d.]+)$} $text -> offset]} {
        error "balance: no port register offset in $path"
    }
    return $offset
}

# The partition's view of a corner, from the libraries of the session
proc partition_view {corner} {
    global partition
    set variable [dict get {slow FLOW_LIBS fast FLOW_FAST_LIBS} $corner]
    set library  [lsearch -inline -glob $::env($variable) "*/${partition}_$corner.lib"]
    if {$library eq ""} { error "balance: no $corner view of $partition in $variable" }
    return $library
}

# Arrivals at the top's own clk registers, banks and partitions apart
proc top_register_arrivals {corner} {
    set arrivals {}
    foreach pin [top_register_pins clk] {
        set arrival [mid_arrival $pin $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "balance: no clk register arrival at $corner" }
    return $arrivals
}

# Mean of those arrivals at each corner
proc top_register_means {} {
    set means {}
    foreach corner {slow fast} { dict set means $corner [mean [top_register_arrivals $corner]] }
    return $means
}

# Offset of one partition's port registers from the top's register mean, in
# ps at each corner: positive where the partition's registers come first.
proc partition_offsets {instance means} {
    set pin  [get_pins $instance/clk]
    set slew [get_property $pin slew_max_rise]
    set offsets {}
    foreach corner {slow fast} {
        set arrival [mid_arrival $pin $corner]
        if {$arrival eq ""} { error "balance: no clock arrival at $instance/clk" }
        set view    [partition_view $corner]
        set latency [expr {[view_tree_latency $view $slew] + [view_port_offset $view]}]
        dict set offsets $corner [expr {[dict get $means $corner] - $arrival - $latency}]
    }
    return $offsets
}

# One figure for both corners: the fast offset and the slow one scaled to the
# fast corner by the ratio of the top's register means.
proc balance_error {offsets means} {
    set ratio [expr {[dict get $means fast] / [dict get $means slow]}]
    expr {([dict get $offsets slow] * $ratio + [dict get $offsets fast]) / 2.0}
}

# Takes a buffer out again, its loads back on its input net
proc take_out_buffer {cell} {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The tree builder balances a partition's clk pin against the top's registers
# by the latest register behind the pin (its view's max clock tree path), so
# the partition's registers come ahead of the top's by half their own spread
# and more.  Delay cells in front of each clk pin, picked by trial from the
# balance cells, bring the partition's register mean to the top's.  The
# latencies come from the partition's views, so a new partition rebalances
# the tree by itself.
proc balance_partitions {channel} {
    global partition balance_cells balance_tolerance balance_stages balance_trail_limit
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set means [top_register_means]

    foreach instance [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        $inst getName
    }]] {
        set offsets [partition_offsets $instance $means]
        set error   [balance_error $offsets $means]
        report_line $channel "$instance offset, tree" \
            [format "%+.1f/%+.1f" [dict get $offsets slow] [dict get $offsets fast]] "ps slow/fast"
        if {$error < -$balance_trail_limit} {
            error "balance: the registers of $instance come [format %.1f [expr {-$error}]] ps after the top's at the fast corner"
        }

        set stages 0
        while {$error > $balance_tolerance && $stages < $balance_stages} {
            set cell [insert_buffer -buffer_cell [lindex $balance_cells 0] -load_pins [get_pins $instance/clk] \
                -buffer_name ${instance}_clock_balance -net_name ${instance}_clock_balance]
            set best {}
            foreach master $balance_cells {
                replace_cell $cell $master
                estimate_parasitics -placement
                set trial [balance_error [partition_offsets $instance $means] $means]
                if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $master $trial] }
            }
            if {abs([lindex $best 1]) >= abs($error)} {
                take_out_buffer $cell
                estimate_parasitics -placement
                break
            }
            replace_cell $cell [lindex $best 0]
            estimate_parasitics -placement
            set error [lindex $best 1]
            incr stages
        }
        report_line $channel "$instance balance cells" $stages
    }
}

# Each partition's offset from the top's registers, and their mean at the
# fast corner, which is the lead that hold across the hierarchy must cover
proc partition_lead {channel step} {
    global partition
    set means [top_register_means]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set offsets [partition_offsets [$inst getName] $means]
        report_line $channel "[$inst getName] offset, $step" \
            [format "%+.1f/%+.1f" [dict get $offsets slow] [dict get $offsets fast]] "ps slow/fast"
        lappend leads [dict get $offsets fast]
    }
    if {![llength $leads]} { error "balance: no $partition instance" }
    set lead [mean $leads]
    report_line $channel "partition lead, $step" [format %+.1f $lead] "ps fast"
    return $lead
}
