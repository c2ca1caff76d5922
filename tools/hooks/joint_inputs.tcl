# ============================================================================
# joint_inputs.tcl : gate inputs timed one by one
# ============================================================================

# The layout tool adds a delay for inputs that switch together to a share of
# gates that it draws by instance path, so a partition copy at the top read up
# to 38 ps off the partition alone on the release 2.0 layout.  The sign-off
# timer has no such term, so it is turned off in every session.
set_joint_inputs 0
