# ECO stage of the partition
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl

source flow/lib/eco_round.tcl
