# ============================================================================
# gate_paths.tcl : weight-buffer write clock gates on a sign-off run's inputs
# ============================================================================

# The open timer on the partition's sign-off inputs (its layout, libraries,
# extraction and effective constraints), one corner a session.  For each
# gated write clock pin: its clock arrival against the flip-flops of its
# lane, the clock gating setup at the gate's enable, and the setup and hold
# of the write pins that the gated clock samples.  A pin, gate or path that
# cannot be found fails the run; slack is judged by the sign-off command.
# The product has one gated buffer a lane, and GATE_BUFFERS gives their
# count, which is checked before any timing is read.
set run    $::env(GATE_RUN)
set corner $::env(GATE_CORNER)
set here   $run/timing/func/$corner
if {![info exists ::env(GATE_BUFFERS)] || ![string is digit -strict $::env(GATE_BUFFERS)]} {
    error "gate paths: GATE_BUFFERS gives no count of gated weight buffers"
}
set expected $::env(GATE_BUFFERS)
foreach file [list $here/sta.tcl $here/effective.sdc $run/layout/final.odb $run/parasitics/$corner.spef] {
    if {![file exists $file]} { error "gate paths: no file $file" }
}
set script [read [open $here/sta.tcl]]
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} { error "gate paths: no library list in $here/sta.tcl" }
suppress_message STA 1212
foreach lib $libs { read_liberty [string trim $lib \"] }
read_db $run/layout/final.odb

# ----------------------------------------------------------------------------
# Gated weight buffers
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set buffers {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
    if {[[[$block findInst $inst] getMaster] getName] ne "fakeregfile_32x46"} continue
    if {![regexp {^(g_lane\\?\[(\d+)\\?\])\.} $inst -> lane_prefix lane]} { error "gate paths: $inst names no lane" }
    set macro [get_cells $inst]
    set wclk  [get_pins -of_objects $macro -filter "name == wclk"]
    set net   [get_nets -of_objects $wclk]

    # The clock tree may put buffers between the gate and the pin (L4's does)
    set repeaters 0
    while 1 {
        set gate ""
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            set gate [get_cells -of_objects $pin]
        }
        if {$gate eq "" || ![string match BUF* [get_property $gate ref_name]] || $repeaters == 4} break
        set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]]
        incr repeaters
    }
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
        error "gate paths: wclk of $inst is not driven by a clock gate"
    }
    lappend buffers [list $inst $lane [get_full_name $gate] $repeaters]
}
set found [llength $buffers]
if {$found != $expected} { error "gate paths: $found gated weight buffers against $expected lanes" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $here/effective.sdc
set_cmd_units -time ps
sta::set_analysis_type_cmd on_chip_variation

proc slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { error "gate paths: no path [join $args]" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} { error "gate paths: no clock arrival at [get_full_name $pin]" }
    return $time
}

foreach buffer $buffers {
    lassign $buffer inst lane gate_name repeaters
    set macro [get_cells $inst]
    set wclk  [get_pins -of_objects $macro -filter "name == wclk"]

    # Lane flip-flops: the lane's registers with a clock arrival
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match "g_lane\\\[$lane\\\].u_lane.*" [get_full_name $pin]]} { lappend times [arrival $pin] }
    }
    if {![llength $times]} { error "gate paths: no flip-flop of lane $lane" }
    set times [lsort -real $times]
    set late  [arrival $wclk]
    set skew  [expr {max(abs($late - [lindex $times 0]), abs($late - [lindex $times end]))}]

    set write_pins [get_pins -of_objects $macro -filter "direction == input"]
    set write_pins [lmap pin $write_pins { if {![regexp {/(wen_in|waddr_in|wdata_in)} [get_full_name $pin]]} continue; set pin }]
    if {![llength $write_pins]} { error "gate paths: no write pin of $inst" }

    set through [expr {$repeaters ? " through $repeaters buffer[expr {$repeaters > 1 ? "s" : ""}]" : ""}]
    puts [format "gate %s lane %d %s%s: wclk %.1f ps, lane flip-flops %.1f-%.1f ps (%d), skew %.1f ps" \
        $corner $lane $gate_name $through $late [lindex $times 0] [lindex $times end] [llength $times] $skew]
    puts [format "gate %s lane %d enable setup %s ps, hold %s ps" $corner $lane \
        [slack -to [get_pins $gate_name/ENA] -path_delay max] [slack -to [get_pins $gate_name/ENA] -path_delay min]]
    puts [format "gate %s lane %d write pins setup %s ps, hold %s ps" $corner $lane \
        [slack -to $write_pins -path_delay max] [slack -to $write_pins -path_delay min]]
}
puts "gate paths: $found gated weight buffers"
