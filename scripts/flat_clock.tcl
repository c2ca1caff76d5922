# ============================================================================
# flat_clock.tcl : core clock insertion delay and skew across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# The specification's limits, in ps
set insertion_limit 595.0
set skew_limit      100.0
set clock_name      [flat_setting FLAT_CLOCK]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flip-flop and SRAM clock pins of the clock; clock gates pass the clock on
# and are no sinks.
set port_arrival [get_property [get_ports $clock_name] arrival_max_rise]
if {$port_arrival eq ""} { set port_arrival 0.0 }
set arrivals {}
set groups {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
        flat_miss "no clock arrival at [get_full_name $pin]"
        continue
    }
    set late [expr {$late - $port_arrival}]
    set name [get_full_name $pin]
    set group [expr {[lsearch -exact $flat_instances [lindex [split $name /] 0]] >= 0 ? [lindex [split $name /] 0] : $flat_top}]
    dict lappend groups $group $late
    lappend arrivals [list $late $name]
}
if {![llength $arrivals]} { error "flat: no sink of $clock_name" }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set sorted    [lsort -real -index 0 $arrivals]
set earliest  [lindex $sorted 0]
set latest    [lindex $sorted end]
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

flat_line "corner" [flat_setting FLAT_CORNER]
flat_line "sinks of $clock_name" [llength $arrivals]
dict for {group times} $groups {
    set times [lsort -real $times]
    flat_line "  $group" "[format %.1f [lindex $times 0]]-[format %.1f [lindex $times end]]" "ps ([llength $times] sinks)"
}
flat_line "insertion delay, latest" [format %.1f $insertion] "ps at [lindex $latest 1]"
flat_line "insertion delay, earliest" [format %.1f [lindex $earliest 0]] "ps at [lindex $earliest 1]"
flat_line "skew over all sinks" [format %.1f $skew] ps

# Named sinks (a register that an ECO joined to a leaf net): the slew at
# its clock pin, and its arrival against the other sinks of its leaf net
set named_sinks [expr {[info exists ::env(FLAT_SINKS)] ? $::env(FLAT_SINKS) : ""}]
foreach sink $named_sinks {
    set found [lsearch -inline -index 1 -glob $arrivals "$sink/*"]
    if {$found eq ""} {
        flat_miss "named sink $sink is no sink of $clock_name"
        continue
    }
    lassign $found late pin_name
    set pin  [get_pins $pin_name]
    set slew [get_property $pin slew_max_rise]
    set net  [get_nets -of_objects $pin]
    set mates {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set time [get_property $load arrival_max_rise]
        if {$time ne "" && $time ne "INF" && $time ne "-INF"} { lappend mates [expr {$time - $port_arrival}] }
    }
    set mates [lsort -real $mates]
    flat_line "named sink $sink" [format %.1f $late] "ps, slew [format %.1f $slew] ps"
    flat_line "  leaf [get_full_name $net]" "[format %.1f [lindex $mates 0]]-[format %.1f [lindex $mates end]]" \
        "ps ([llength $mates] sinks), skew [format %.1f [expr {[lindex $mates end] - [lindex $mates 0]}]] ps"
}

# Gated macro clock pins (FLAT_GATED, glob patterns of pins): each pin's
# arrival, and its skew to the flip-flops of its lane, named by the pin's
# instance up to its lane (g_lane[K]) in the same block instance
set gated_patterns [expr {[info exists ::env(FLAT_GATED)] ? $::env(FLAT_GATED) : ""}]
# Macro clock pins need not be register clock pins to the timer, so they
# are found by name.
set macro_clock_pins {}
if {[llength $gated_patterns]} {
    foreach pin [get_pins -hierarchical -quiet */*] {
        set name [get_full_name $pin]
        set matched 0
        foreach pattern $gated_patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
            flat_miss "no clock arrival at gated pin $name"
            continue
        }
        lappend macro_clock_pins [list [expr {$late - $port_arrival}] $name]
    }
}
foreach pattern $gated_patterns {
    set pins [lsearch -all -inline -index 1 -glob $macro_clock_pins $pattern]
    if {![llength $pins]} {
        flat_miss "no gated pin matches $pattern"
        continue
    }
    foreach found [lsort -index 1 -dictionary $pins] {
        lassign $found late pin_name
        if {![regexp {^(.*g_lane\[\d+\])\.} $pin_name -> lane]} {
            flat_miss "gated pin $pin_name names no lane"
            continue
        }
        set mates {}
        foreach entry $arrivals {
            lassign $entry time name
            if {[string first "$lane.u_lane." $name] == 0} { lappend mates $time }
        }
        if {![llength $mates]} {
            flat_miss "no flip-flop of $lane beside $pin_name"
            continue
        }
        set mates [lsort -real $mates]
        set low  [lindex $mates 0]
        set high [lindex $mates end]
        set apart [expr {max(abs($late - $low), abs($late - $high))}]
        flat_line "gated $pin_name" [format %.1f $late] \
            "ps; lane flip-flops [format %.1f $low]-[format %.1f $high] ps ([llength $mates]), skew [format %.1f $apart] ps"
        if {$apart > $skew_limit} {
            flat_miss "gated pin $pin_name is [format %.1f $apart] ps from its lane's flip-flops, over $skew_limit ps"
        }
    }
}

if {$insertion > $insertion_limit} {
    flat_miss "insertion delay [format %.1f $insertion] ps is over $insertion_limit ps"
}
if {$skew > $skew_limit} {
    flat_miss "skew [format %.1f $skew] ps is over $skew_limit ps"
}
puts $flat_report "flat_clock: [expr {$flat_misses ? "FAIL" : "PASS"}]"
close $flat_report
if {$flat_misses} { exit 1 }
