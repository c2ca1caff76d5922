# ============================================================================
# padding.tcl : padded cells, listed from the kit's Liberty
# ============================================================================

# Every combinational cell of the kit with at least min_pins signal pins.  A
# cell with a setup or hold arc (flip-flops, latches, clock gates) is not
# combinational; macros are left out by their name.
proc padded_masters {min_pins} {
    set masters {}
    foreach cell [get_lib_cells */*_ASAP7_75t_*] {
        set pins 0
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] in {input output}} { incr pins }
        }
        set roles [lmap arcs [$cell timing_arc_sets] { $arcs role }]
        if {[lsearch -regexp $roles {setup|hold}] >= 0} continue
        if {$pins >= $min_pins} { lappend masters [get_name $cell] }
    }
    return [lsort -unique $masters]
}
