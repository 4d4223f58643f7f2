# ==============================================================================
# scan_netlist.tcl : netlist with scan chains from a placed database
# ==============================================================================
read_db $::env(SCAN_DB)

# Fill and decap cells of a routed database have no function to simulate.
write_verilog -remove_cells {FILLER* DECAP*} $::env(SCAN_NETLIST)
