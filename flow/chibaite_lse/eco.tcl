# ECO stage of the top: repairs what the routed layout still misses, and
# reroutes what they touched
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl

source flow/lib/eco_round.tcl
