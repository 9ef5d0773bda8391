# ============================================================================
# write_netlist.tcl
# Stage database to netlist, with a copy for equivalence
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)

# The copy loses every bit of the ports in DROP_PORTS, which the RTL drives
# differently (the stitched scan outputs). The database file is not written.
if { [info exists ::env(CHECK_NETLIST)] } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if { $port in $::env(DROP_PORTS) } {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $::env(CHECK_NETLIST)
}
