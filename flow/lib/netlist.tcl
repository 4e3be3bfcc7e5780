# Netlist of a saved stage for the equivalence check (NETLIST_STAGE, NETLIST_FILE)
source flow/lib/setup.tcl

read_design $::env(NETLIST_STAGE)

# The RTL ties the scan outputs low and the chains drive them, so they are
# compared in neither design, and their nets stay as inner wires.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

# Taps and end caps have no function and no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_FILE)
