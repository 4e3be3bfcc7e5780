# Partition, functional mode
set lse_mode func
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# Functional operation: no scan, no test clocks, macros on the engine's ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]
