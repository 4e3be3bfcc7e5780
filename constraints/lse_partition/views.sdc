# Partition, constraints for the abstract's timing views
set lse_mode func
source [file join [file dirname [info script]] clocks.sdc]

# The top derates the block's arcs as those of any other cell, and the clock
# port's driver would go into every arc, so neither is set here.
unset_timing_derate

set_load 4 [all_outputs]
