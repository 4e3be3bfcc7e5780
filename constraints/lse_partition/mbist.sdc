# Partition, memory test at speed
set lse_mode mbist
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# March C- runs on clk with the macro muxes on the sequencer's ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]
