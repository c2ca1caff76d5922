# ============================================================================
# scan.tcl : scan flip-flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Replaces every DFFHQNx* by the SDFHx* of the same size and flavour, under
# the same name, with SE on the scan enable and SI on one tie-low net until
# the chains are stitched.  OpenROAD's scan_replace crashes on ASAP7, and
# swapMaster refuses masters with other pins, so each flop is built anew.
proc scan_swap {enable_port tie_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_net [[$block findBTerm $enable_port] getNet]
    set tie_net    [odb::dbNet_create $block scan_tie_low]
    set tie        [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
    [lindex [lmap term [$tie getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] connect $tie_net

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master" }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        [$scan findITerm SI] connect $tie_net
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Orders the flops into one band per chain by height, each band paired with
# the scan input pin nearest to it, and runs a serpentine of an even number
# of strips inside the band, so that each chain starts and ends at the pin
# edge.  The last flop drives its scan output through a buffer.
proc scan_stitch {flops inputs outputs buffer_master {strip_height 2.16}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set chains [llength $inputs]

    # flops by height, then cut into bands of equal count
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set total  [llength $placed]
    set bands  {}
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $total / $chains}]
        set last  [expr {($k + 1) * $total / $chains - 1}]
        lappend bands [lrange $placed $first $last]
    }

    # pair bands and scan inputs by height
    set pins {}
    foreach name $inputs {
        set bterm [$block findBTerm $name]
        set box   [lindex [$bterm getBPins] 0]
        set box   [$box getBBox]
        lappend pins [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set order [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]

    set pin_x [[[lindex [[$block findBTerm [lindex $inputs 0]] getBPins] 0] getBBox] xMin]
    set east  [expr {$pin_x > ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

    set lengths {}
    foreach band $bands input $order {
        set output [lindex $outputs [lsearch -exact $inputs $input]]

        # serpentine over an even number of strips, starting at the pin edge
        set low  [lindex $band 0 2]
        set high [lindex $band end 2]
        set strips [expr {max(2, 2 * int(ceil(($high - $low) / (2.0 * $strip_height * $dbu))))}]
        set step   [expr {max(1.0, double($high - $low + 1) / $strips)}]
        set chain {}
        for {set s 0} {$s < $strips} {incr s} {
            set strip {}
            foreach item $band {
                set index [expr {min($strips - 1, int(([lindex $item 2] - $low) / $step))}]
                if {$index == $s} { lappend strip $item }
            }
            set away [expr {($s % 2 == 0) == $east}]
            set strip [lsort -integer -index 1 [expr {$away ? "-decreasing" : "-increasing"}] $strip]
            foreach item $strip { lappend chain [lindex $item 0] }
        }

        # scan input to the first flop, each flop to the next
        set from [[$block findBTerm $input] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block $input]
            [$block findBTerm $input] connect $from
        }
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $from
            set from [[$inst findITerm QN] getNet]
        }

        # last flop to the scan output, through a buffer of its own
        set port_net [[$block findBTerm $output] getNet]
        foreach term [$port_net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            $term disconnect
            set driving [lmap t [$driver getITerms] { expr {[$t isOutputSignal] && [$t getNet] ne "NULL"} }]
            if {1 ni $driving} { odb::dbInst_destroy $driver }
        }
        # A name without brackets: written raw, they read as a bus index in
        # the parasitics, which then miss the buffer's nets.
        regsub -all {[^A-Za-z0-9_]} $output _ stem
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${stem}_buffer]
        foreach term [$buffer getITerms] {
            if {[$term isOutputSignal]} { $term connect $port_net }
            if {[$term isInputSignal]}  { $term connect $from }
        }
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED

        lappend lengths [llength $chain]
    }

    # the tie that held SI until now
    set tie_net [$block findNet scan_tie_low]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        set tie [$block findInst scan_tie_low]
        if {$tie ne "NULL"} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tie_net
    }
    return $lengths
}
