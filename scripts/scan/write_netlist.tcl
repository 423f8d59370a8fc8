# ===========================================================================
# write_netlist.tcl  Netlist and scan port map of a placed database
# ===========================================================================

read_db $::env(SCAN_DATABASE)

if { [info exists ::env(SCAN_NETLIST)] } {
  write_verilog $::env(SCAN_NETLIST)
}

if { [info exists ::env(SCAN_MAP)] } {
  source [file join [file dirname [info script]] scan_map.tcl]
}
