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

# Crossings between the trees
# The register port and the TAP's start level cross between clocks that are
# asynchronous in every other mode. Here they are one clock on three trees
# (the cfg_clk and TAP trees some 150 ps ahead of the clk tree at SS, with the
# derates), and their hold checks would pad the functional paths with delay
# that the at-speed modes then pay in setup. The checks are false in shift,
# because no register below loads its D pin or follows its gate's enable
# there. In simulation the top's assertions tck_edge_in_shift and
# select_with_tck_low show that every tck edge through a clock mux comes while
# scan_en is high. On the routed top own-check-shift-exceptions proves that
# the mux selects are test_mode AND scan_en, and that every register named
# below is clocked through a mux, with SE driven from scan_en through buffers
# and each clock gate's test enable from the mux select. That check reads the
# selections and exceptions below from this file and fails on a line it
# cannot read. The scan paths between the trees (SI, through the lockup
# latches) and the TAP's own flops, which are not scanned, keep their checks.
set register_file_inputs [concat \
  [get_pins -of_objects [get_cells u_reg_file.* -filter "ref_name =~ SDFH*"] -filter "name == D"] \
  [get_pins -of_objects [get_cells u_reg_file.* -filter "ref_name =~ ICG*"] -filter "name == ENA"]]
set register_port_inputs [get_pins -of_objects [get_cells u_reg_port.* -filter "ref_name =~ SDFH*"] -filter "name == D"]
set start_level_input [get_pins -of_objects [get_cells u_mbist_ctrl.u_start_sync.* -filter "ref_name =~ SDFH*"] -filter "name == D"]

# Register port: request, address and write data into the register file
set_false_path -hold -from [get_cells u_reg_port.*] -to $register_file_inputs

# Register port: done and read data back
set_false_path -hold -from [get_cells u_reg_file.*] -to $register_port_inputs

# TAP: the MBIST start level into its synchronizer
set_false_path -hold -from [get_cells u_tap.*] -to $start_level_input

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
