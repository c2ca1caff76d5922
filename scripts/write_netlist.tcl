# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

# Tap, filler and decap cells carry no logic, so the netlist leaves them out.
set database $::env(NETLIST_DATABASE)
set netlist  $::env(NETLIST_OUTPUT)

if {![file exists $database]} {
    error "write_netlist: no database $database"
}
read_db $database

set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}

file mkdir [file dirname $netlist]
if {[llength $physical]} {
    write_verilog -remove_cells $physical $netlist
} else {
    write_verilog $netlist
}
