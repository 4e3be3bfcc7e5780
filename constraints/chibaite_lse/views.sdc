# Top, constraints for the hand-off timing views
set lse_mode func
source [file join [file dirname [info script]] clocks.sdc]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_part*/mbist_mode]

# A user derates the arcs as those of any other cell, and the clock ports'
# drivers would go into every arc, so neither is set here.
unset_timing_derate

set_load 4 [all_outputs]
