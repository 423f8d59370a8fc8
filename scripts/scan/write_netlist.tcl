# ===========================================================================
# write_netlist.tcl  Netlist of a placed database
# ===========================================================================

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
