# Partition, scan capture at speed
set lse_mode capture
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# Capture pulses run on clk with the clock gates held open. mbist_mode comes
# from a scanned register, so both of its values are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]
