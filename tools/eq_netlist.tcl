# Netlist of a layout stage for the equivalence check
# The scan outputs, the well taps and the filler cells are taken off a scratch copy: the RTL ties
# scan_out low, and taps and fillers have no function.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(EQ_NETLIST)
