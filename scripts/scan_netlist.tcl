# ==============================================================================
# scan_netlist.tcl : netlist with scan chains from a placed database
# ==============================================================================
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
