# ============================================================================
# fullrange_probe_signoff.tcl : the 1.2 top's gate-site slacks, sign-off timer
# ============================================================================

# The open timer on the inputs of the 1.2 top's sign-off run (its layout,
# libraries, extraction and effective constraints, one corner a session),
# for the release 1.3 probe: slack at layer bits 0, 15, 16 and 31 and
# through pin C of each half's any_high gate.  The candidate's change comes
# from the layout tool's probe (make fullrange-probe).
set run    $::env(PROBE_RUN)
set corner $::env(PROBE_CORNER)
set here   $run/timing/func/$corner
set script [read [open $here/sta.tcl]]
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} { error "probe: no library list in $here/sta.tcl" }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $here/effective.sdc
set_cmd_units -time ps
sta::set_analysis_type_cmd on_chip_variation

set side [expr {$corner eq "FF" ? "min" : "max"}]
proc slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return none }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_gain\.lay_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit in {0 15 16 31}} {
        puts "probe $corner $side bit $bit [slack -to [get_pins [$inst getName]/D] -path_delay $side]"
    }
}
foreach gate {symsat_i_any_high symsat_q_any_high} {
    puts "probe $corner $side through $gate/C [slack -through [get_pins $gate/C] -path_delay $side]"
}
