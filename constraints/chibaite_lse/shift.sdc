# Top, scan shift on tck
set lse_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# Mode
# The tester stops clk and cfg_clk for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk cfg_clk}]

# scan_en stays free, so its distribution to every scan flop is timed against
# tck. The tester holds it high through the shift and stops the clocks before
# it changes it, so the clock muxes are held on tck at their select pins.
set_case_analysis 1 [get_pins {u_clk_mux.u_mux/B2 u_clk_mux.u_select_inv/A u_cfg_clk_mux.u_mux/B2 u_cfg_clk_mux.u_select_inv/A}]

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
