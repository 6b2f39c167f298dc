# EQUIVALENCE NETLIST
# Writes the placed netlist for the equivalence check, without tap cells, which have no function, and
# without the scan outputs, which the RTL ties low.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
