# Netlist of a stage for the equivalence check

source $::env(FLOW_DIR)/common.tcl
load_libraries
read_db $::env(EQUIV_STAGE).odb

# The RTL ties the scan outputs low, so they are compared in neither design
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE" && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_OUT)
