# ============================================================================
# fullrange_signoff_paths.tcl : release 1.3 paths on a sign-off run's inputs
# ============================================================================

# The open timer on the inputs of a top's sign-off run (its layout,
# libraries, extraction and effective constraints, one corner a session):
# slack at layer bits 0, 15, 16 and 31, through pin C of each half's
# any_high gate, and into and out of the FULL_RANGE flip-flop where the
# layout has it.  On the 1.2 top it gives the start of the release 1.3
# probe, whose change comes from the layout tool (make fullrange-probe).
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
set flop [[ord::get_db_block] findInst spare_c07_dff]
if {$flop ne "NULL" && [[$flop findITerm CLK] getNet] ne "NULL"
    && ![string match spare_*_tie_low [[[$flop findITerm CLK] getNet] getName]]} {
    puts "probe $corner $side FULL_RANGE into D [slack -to [get_pins spare_c07_dff/D] -path_delay $side]"
    puts "probe $corner $side FULL_RANGE from CLK [slack -from [get_pins spare_c07_dff/CLK] -path_delay $side]"
}

