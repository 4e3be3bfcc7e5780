# Partition, scan shift on tck
set lse_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# scan_en stays free here, so its distribution to every scan flop is timed
# against tck, as is the change from shift to capture.
set_case_analysis 1 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port against tck
# The tester drives and strobes all ports at 40% of the tck period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set tester_share 8000
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
