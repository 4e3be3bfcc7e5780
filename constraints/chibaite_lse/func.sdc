# Top, functional mode
set lse_mode func
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# Functional operation: the clock muxes pass clk and cfg_clk, no scan.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Partitions keep their macro muxes on the engine while no memory test runs.
set_case_analysis 0 [get_pins u_part*/mbist_mode]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]
