# ============================================================================
# write_netlist.tcl
# Netlist of a placed database for the shift test
# ============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
