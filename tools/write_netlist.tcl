# ============================================================================
# write_netlist.tcl
# Writes a saved layout's netlist for the equivalence check
# ============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
