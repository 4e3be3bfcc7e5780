# Top, memory test at speed
set lse_mode mbist
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# March C- runs on clk with every macro mux on its sequencer, once the TAP's
# start level has set the controller's mode register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_part*/mbist_mode]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]
