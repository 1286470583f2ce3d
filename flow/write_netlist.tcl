read_db $::env(ODB)
write_verilog $::env(NETLIST)

# copy for the equivalence check
# The reference ties the scan outputs low, so the copy goes without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_NO_SCAN_OUT)
