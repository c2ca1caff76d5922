# ============================================================================
# lanes5.tcl : row partition sizes of the five-lane product
# ============================================================================

# Core of release 1.0, in um (width height), which every later release of the
# five-lane product keeps; it came from the utilization and the aspect ratio
# of 0.72 in config.tcl.
set core_size          {105.516 75.870}
