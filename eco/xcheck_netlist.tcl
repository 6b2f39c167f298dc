# Physical-only cells go, as in the flow's own final netlist. The scan outputs stay, so that the
# four-state bench binds to the netlist as it binds to the routed one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_DB)
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_OUT)
