# ============================================================================
# fanout.tcl : SDC fan-in and fan-out walks in the layout tool
# ============================================================================

# The layout tool walks the timing graph under names of its own.
if {[info commands all_fanout] eq ""} {
    proc all_fanout {args} { get_fanout {*}$args }
}
if {[info commands all_fanin] eq ""} {
    proc all_fanin {args} { get_fanin {*}$args }
}
