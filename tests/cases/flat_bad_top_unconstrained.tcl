# ============================================================================
# flat_bad_top_unconstrained.tcl : expected list of the flat timing bad case
# ============================================================================

# probe is left off the list, so its missing budget must fail the check.  q
# is listed though constrained, which is a note only.
expect_unconstrained [get_ports monitor] "output without a budget, listed"
expect_unconstrained [get_ports q] "output listed though constrained"
