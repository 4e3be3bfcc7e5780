# Partition, constraints for synthesis and layout
# The flow builds for every at-speed mode at once: test_mode, scan_en and
# mbist_mode stay free, so the paths that any of func, capture and mbist
# times are built and repaired here. Sign-off holds them by mode.
set lse_mode flow
source [file join [file dirname [info script]] clocks.sdc]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] ports.sdc]

# Test pins
# The tester changes test_mode and scan_en only while the clocks are stopped,
# so at speed they have the whole period. Shift times scan_en against tck.
set_input_delay {*}$outside 0 [get_ports {test_mode scan_en}]
