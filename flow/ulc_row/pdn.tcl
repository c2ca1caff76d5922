# ============================================================================
# pdn.tcl : power grid of the row partition
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps across them and M6 straps on
# top, which are the partition's supply pins.  Each strap pitch holds a VDD
# and a VSS strap, so every weight buffer (6.08 um wide) is crossed by both.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.800 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.400 -offset 0.800
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Weight buffers
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro; the M5 straps of the
# core grid pass over them and are joined by vias.
define_pdn_grid -name weight_buffers -voltage_domains CORE -macro -cells $weight_buffer \
    -halo $macro_halo
add_pdn_connect -grid weight_buffers -layers {M4 M5}

pdngen
